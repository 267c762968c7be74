# Hold and transition ECO
source [file join [file dirname [info script]] routed_repair.tcl]

# Pick the step
# Each step runs in a session of its own, so that the shift constraints can be
# read and the router never shares memory with three corners of parasitics.
set step $::env(ECO_STEP)
if {$step ni {shift func route settle}} {
    error "flow: ECO_STEP is $step, expected shift, func, route or settle"
}
set corners {ss tt ff}
set hold_margin 0.015

# Find the parasitics of the base layout
# ECO_SPEF_DIR names a sign-off output folder, whose parasitics hold one file for
# each corner. Without it the base is extracted with the kit's rules. Nets that
# a step changes are estimated from placement, and the rest keep these parasitics.
proc base_spef_files {} {
    if {![info exists ::env(ECO_SPEF_DIR)] || $::env(ECO_SPEF_DIR) eq ""} {
        set files {}
        foreach corner $::corners {
            lappend files $::stage_dir/eco_base_$corner.spef
        }
        if {$::step eq "shift"} {
            set files [extract_corner_spefs $::stage_dir/final.odb eco_base $::corners]
        }
        puts "flow: eco parasitics from the flow's extraction with the kit's rules"
        return $files
    }
    set files {}
    foreach corner $::corners {
        set spef $::env(ECO_SPEF_DIR)/[dict get $::corner_names $corner].spef
        if {![file readable $spef]} {
            error "flow: $spef is missing, the sign-off run has no $corner parasitics"
        }
        lappend files $spef
    }
    puts "flow: eco parasitics from sign-off's extraction in $::env(ECO_SPEF_DIR)"
    return $files
}

# Keep repair_design off the wires of near-critical paths
# A change to any cell on a net frees the whole net for a new route. On run
# rel7's ECO, repair_design sized up rebuffer14622 (buf_2 to buf_4) for 1.01 ns
# at its output, and so changed one of the loads of net5610, which lies on the
# path from g_lane[3].u_lane/point_weight[2] to sum_y_s_square[47]. The new route
# of net5610 took eight antenna diodes, the delay of gain5620's wire to
# g_lane[3].u_lane/_06105_ went from 0.434 to 0.557 ns at ss, and the path went
# from +0.003 ns on the base to -0.059 ns; four settle rounds then moved between
# -0.061 and -0.006 ns, each after an estimate of +0.04 ns, and sign-off read
# -0.006 ns (runs/rel7.rst). In the ECO's steps, repair_design therefore leaves
# every cell on a net whose worst setup slack is under critical_slack as it is:
# those cells are dont_touch while it runs, and a transition miss at the output
# of such a cell is mended with buffers on that output net alone. A dont_touch
# cell refuses a buffer at its input pins (ODB-1211), so the loads of nets over
# their transition or capacitance limit are not marked; should repair_design
# stop on a marked cell all the same, the marks are taken off and it runs again.
set critical_slack 0.15
rename repair_design stock_repair_design

proc mark_critical_cells {threshold} {
    set report $::stage_dir/eco_critical_limits.rpt
    report_check_types -max_slew -max_capacitance -violators > $report
    set over [dict create]
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {[llength $pin] == 0} {
            continue
        }
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {$net ne "NULL"} {
            dict set over [$net getName] 1
        }
    }
    close $file

    set registers [dict create]
    foreach cell [all_registers -cells] {
        dict set registers [[sta::sta_to_db_inst $cell] getName] 1
    }
    # A cell may be marked when it is a standard cell that is not a register,
    # not dont_touch already, and loads no net over its limits
    set free [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst isDoNotTouch] || [dict exists $registers $name] || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        set loads_over 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $over [[$iterm getNet] getName]]} {
                set loads_over 1
            }
        }
        if {!$loads_over} {
            dict set free $name $inst
        }
    }

    set marked {}
    set nets 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            if {[$net getSigType] ni {SIGNAL RESET SCAN}} {
                continue
            }
            set slack [get_property [sta_pin_of $iterm] slack_max]
            if {![string is double -strict $slack] || $slack >= $threshold} {
                continue
            }
            incr nets
            foreach member [$net getITerms] {
                set cell [$member getInst]
                if {[dict exists $free [$cell getName]] && ![$cell isDoNotTouch]} {
                    $cell setDoNotTouch 1
                    lappend marked $cell
                }
            }
        }
    }
    puts "flow: $nets nets under $threshold ns of setup slack, [llength $marked] of their cells dont_touch for\
        repair_design, [dict size $over] nets over their limits left free"
    return $marked
}

proc repair_design {args} {
    set marked [dict create]
    foreach inst [mark_critical_cells $::critical_slack] {
        dict set marked [$inst getName] $inst
    }
    for {set attempt 1} {$attempt <= 20} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {stock_repair_design {*}$args} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        set freed 0
        if {[regexp {RSZ-3006\]\s.*for net (\S+)} $output -> name] && [set net [[ord::get_db_block] findNet $name]] ne "NULL"} {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[dict exists $marked [$inst getName]]} {
                    $inst setDoNotTouch 0
                    dict unset marked [$inst getName]
                    incr freed
                }
            }
        }
        if {$freed == 0 || $attempt == 20} {
            dict for {name inst} $marked {
                $inst setDoNotTouch 0
            }
            puts "flow: repair_design stopped with the marks ($message), repeated without them"
            stock_repair_design {*}$args
            return
        }
        puts "flow: repair_design stopped on a buffer for $name, its $freed marked cells freed and repair repeated"
    }
    dict for {name inst} $marked {
        $inst setDoNotTouch 0
    }
}

# Repair the shift mode
# Shift times rst_n and ring_rst_n as inputs of their own clock, so the reset
# synchronizers' first stage has a removal check there that the functional mode
# leaves out. The fill is removed here and restored after routing.
if {$step eq "shift"} {
    load_routed $stage_dir/final.odb $project_root/constraints/toa_engine_eco_shift.sdc $corners [base_spef_files]
    report_repair_timing before_shift $corners

    remove_fill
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
    end_incremental_route $pins_before $stage_dir/eco_shift_congestion.rpt
    report_repair_timing after_shift $corners
    thaw_clock
    write_db $stage_dir/eco_shift.odb
    puts "flow: wrote $stage_dir/eco_shift.odb"
}

# Repair the functional mode
# Transitions come first, along the long routed wires and then with
# repair_design, then hold at every corner. Hold repair keeps setup where it
# stands, so setup paths that already fail get no hold buffer.
if {$step eq "func"} {
    load_routed $stage_dir/eco_shift.odb $project_root/constraints/toa_engine_eco_func.sdc $corners [base_spef_files]
    write_sdc $stage_dir/eco.sdc
    report_repair_timing before_func $corners

    set padded [pad_tie_cells]
    set placed [record_placement]
    set pins_before [net_pins]
    set frozen [freeze_clock_and_flops]
    start_incremental_route
    est::set_parasitics_src placement

    set detours [find_detours $stage_dir/eco_detours.rpt 100 3]
    repeat_long_routes 1000 sky130_fd_sc_hd__buf_12 $stage_dir/eco_slew_base.rpt 0 $detours
    repair_design -slew_margin 5 -cap_margin 5
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
    set mended [mend_hold_endpoints $corners $hold_margin]
    puts "flow: $mended delay cells added after hold repair"

    legalize_changed $placed $frozen
    unpad_tie_cells $padded
    check_frozen $placed $frozen
    end_incremental_route $pins_before $stage_dir/eco_congestion.rpt
    reroute_detours $detours
    report_repair_timing after_func $corners
    thaw_clock
    write_db $stage_dir/eco_repair.odb
    puts "flow: wrote $stage_dir/eco_repair.odb"
}

# Route the changed nets and write the ECO views
if {$step eq "route"} {
    read_corner_libraries ss
    read_db [route_step_input [route_first_input eco $stage_dir/eco_repair.odb] $stage_dir/eco_route_retry.odb]
    route_changed_nets eco
    fill_and_rename

    # Write the views before any extraction, which would drop the router's patches
    write_db $stage_dir/eco.odb
    write_def $stage_dir/eco.def
    write_verilog -remove_cells [concat $fill_cells sky130_fd_sc_hd__tapvpwrvgnd_1] $stage_dir/eco.v
    puts "flow: wrote eco.odb, eco.def and eco.v in $stage_dir"
}

# Settle the routed ECO on its own routes
# The functional step timed the nets that it changed on placement estimates. In
# run rel1 sign-off then found setup at -0.517 ns behind one rerouted register
# output (124.7 fF) and 64 pins over 1.0 ns, the ECO step none. The routed ECO is
# timed here on the kit's extraction in the functional mode, and what misses is
# repaired once more and routed again (flow/route_settle.sh). Setup repair
# resizes and buffers only: no gate is cloned, so the logic stays as it was.
# The shift mode is not timed again here; sign-off times it. Transitions are
# repaired with a 10% margin. Tried on rel1's ECO with 10%, the settle step
# changed 153 cells and sign-off then found 12 pins at up to 1.071 ns on nets
# that it had changed (runs/settle.rst). With 20% on rel2's ECO it changed 645
# cells, rerouted 1,347 nets, and sign-off found 243 pins at up to 6.08 ns
# (runs/rel2.rst): the nets that the settle step changes are routed once more
# and not timed again, so a larger repair leaves more of them to chance.
if {$step eq "settle"} {
    exit [settle_routed eco $stage_dir/eco.odb $project_root/constraints/toa_engine_eco_func.sdc $corners \
        0.05 $hold_margin 10 -skip_gate_cloning]
}
