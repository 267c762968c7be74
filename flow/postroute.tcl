# Post-route repair
source [file join [file dirname [info script]] routed_repair.tcl]

# Pick the step
# Repair and routing run in sessions of their own, so that the router never
# shares memory with the parasitics of the repair.
set step $::env(POSTROUTE_STEP)
if {$step ni {repair shift route settle}} {
    error "flow: POSTROUTE_STEP is $step, expected repair, shift, route or settle"
}
set corners {ss ff}

# Hold margin
# The stage times the nets it changes on placement estimates and the rest on
# the kit's extraction. Run r8 repaired to 15 ps here and missed hold by 1.7 ps
# at ff on sign-off's extraction (a scan input of lane 0 fed from the residual
# unit), so the stage's hold figures can be up to 17 ps optimistic; 30 ps
# covers that with 13 ps to spare.
set hold_margin 0.030

# Reach of a resized cell in legalization
# The base has no 10 um move limit, so a resized cell may move 30 um across and
# two rows (flow/routed_repair.tcl, legalize_changed).
set resize_reach {30 6}

# Route the changed nets
if {$step eq "route"} {
    read_corner_libraries ss
    read_db [route_step_input [route_first_input postroute $stage_dir/postroute_shift.odb] \
        $stage_dir/postroute_route_retry.odb]
    route_changed_nets postroute
    save_stage postroute
    exit
}

# Settle the routed repair on its own routes
# The repair step timed the nets that it changed on placement estimates; run
# rel1's wire15616 came out at 1.628 ns at sign-off. The routed result is timed
# here on the kit's extraction in the functional mode, and what misses is
# repaired once more and routed again (flow/route_settle.sh). The setup margin
# is smaller than the repair step's, since every net is now timed on its route.
# The shift mode is not timed again here; sign-off times it.
if {$step eq "settle"} {
    if {![info exists ::env(FLOW_SDC)] || ![file readable $::env(FLOW_SDC)]} {
        error "flow: FLOW_SDC is not set or not readable"
    }
    exit [settle_routed postroute $stage_dir/postroute.odb $::env(FLOW_SDC) $corners 0.05 $hold_margin 10 {}]
}

# Repair hold in the shift mode
# Shift times rst_n and ring_rst_n as inputs of their own clock, so the reset
# synchronizers' first stage has a removal check that the functional mode leaves
# out. Run r3 missed it by 0.721 ns at ss on sign-off's extraction. The nets that
# the functional repair changed are estimated from placement.
if {$step eq "shift"} {
    set spef_files [lmap corner $corners {file join $stage_dir postroute_$corner.spef}]
    load_routed $stage_dir/postroute_placed.odb $project_root/constraints/toa_engine_shift.sdc $corners $spef_files
    report_repair_timing before_shift $corners

    set padded [pad_tie_cells]
    set placed [record_placement]
    set pins_before [net_pins]
    set frozen [freeze_clock_and_flops]
    start_incremental_route
    est::set_parasitics_src placement

    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1
    set mended [mend_hold_endpoints $corners $hold_margin]
    puts "flow: $mended delay cells added after hold repair"

    legalize_changed $placed $frozen
    unpad_tie_cells $padded
    check_frozen $placed $frozen
    end_incremental_route $pins_before $stage_dir/postroute_shift_congestion.rpt
    report_repair_timing after_shift $corners
    thaw_clock
    write_db $stage_dir/postroute_shift.odb
    puts "flow: wrote $stage_dir/postroute_shift.odb"
    exit
}

# Read the routed database
if {![info exists ::env(FLOW_SDC)] || ![file readable $::env(FLOW_SDC)]} {
    error "flow: FLOW_SDC is not set or not readable"
}
read_corner_libraries $corners
read_db $stage_dir/droute.odb

# Rename the cells that share a name with a net
# Layouts from before the clock cells took a _driver suffix hold such pairs.
# The renamed copy is written so that extraction reads the same names.
set extracted $stage_dir/droute.odb
if {[rename_cells_named_as_nets] > 0} {
    set extracted $stage_dir/postroute_named.odb
    write_db $extracted
}

# Extract the routed database at both repair corners
# Sign-off's parasitics do not exist yet, so the flow extracts the layout with
# the kit's rules, maximum RC at ss and minimum RC at ff.
set spef_files [extract_corner_spefs $extracted postroute $corners]
annotate_routed $::env(FLOW_SDC) $corners $spef_files
report_repair_timing before $corners

# Record the placement and freeze the tree
set padded [pad_tie_cells]
set placed [record_placement]
set pins_before [net_pins]
set frozen [freeze_clock_and_flops]
start_incremental_route
est::set_parasitics_src placement

# Repair transitions, setup at ss, then hold
# Short nets that the router took far round are routed again within the box
# round their pins (find_detours in flow/routed_repair.tcl); the route step
# joins them and the settle step times them.
# Long routed wires are repeated along their routes first, because repair_design
# plans on a Steiner tree that does not see the detours around the SRAMs. Setup
# repair is bounded, because it serves the last misses of a closed layout. It
# removes no buffer, because the incremental global route cannot join the routes
# of two merged nets (GRT-0703). Setup is repaired to a 0.15 ns margin, because
# the changed nets are timed on placement estimates: on run r7 the stage read
# +0.020 ns after repair and the routed layout -0.111 ns at sign-off.
set detours [find_detours $stage_dir/postroute_detours.rpt 100 3]
repeat_long_routes 1000 sky130_fd_sc_hd__buf_12 $stage_dir/postroute_slew_base.rpt 0 $detours
repair_design -slew_margin 10 -cap_margin 10
buffer_register_outputs 200 sky130_fd_sc_hd__buf_12
repair_timing -setup -setup_margin 0.15 -skip_buffer_removal -repair_tns 20 -max_passes 200 -max_buffer_percent 1
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
set mended [mend_hold_endpoints $corners $hold_margin]
puts "flow: $mended delay cells added after hold repair"

# Legalize, reroute globally and report
legalize_changed $placed $frozen
unpad_tie_cells $padded
check_frozen $placed $frozen
end_incremental_route $pins_before $stage_dir/postroute_congestion.rpt
reroute_detours $detours
report_repair_timing after $corners
thaw_clock
write_db $stage_dir/postroute_placed.odb
puts "flow: wrote $stage_dir/postroute_placed.odb"
