# Trial clock tree
source [file join [file dirname [info script]] setup.tcl]
load_stage detail_place

# Build the stock tree on a copy of the placed design
# This trial measures insertion delay and skew by region before the floorplan
# and the designed trunk are frozen; the main flow does not continue from it.
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable -balance_levels -repair_clock_nets
detailed_placement
check_placement

# Time with the built tree
set ::clock_tree_built 1
read_sdc [stage_sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report insertion delay by region
# The west third ends at the south SRAM row's west end. The rest is split at the
# template SRAMs' centres into a centre and an east part, and each part into a
# south and a north half at the die's mid-height.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [sram_instances] {
    set box [$inst getBBox]
    dict set sram_boxes [lindex [split [$inst getName] /] 0] $box
}
set west_end [expr {[[dict get $sram_boxes u_win_mem_0] xMin] / double($dbu)}]
set centre_end [expr {([[dict get $sram_boxes u_tmpl_mem_0] xMax] + [[dict get $sram_boxes u_tmpl_mem_1] xMax]) / 2.0 / $dbu}]
set mid_height [expr {[[[ord::get_db_block] getDieArea] yMax] / 2.0 / $dbu}]
proc region_of {x y} {
    if {$x < $::west_end} {
        return west
    }
    set half [expr {$y < $::mid_height ? "south" : "north"}]
    if {$x < $::centre_end} {
        return centre_$half
    }
    return east_$half
}
set clock_pins [all_registers -clock_pins]
foreach inst [sram_instances] {
    lappend clock_pins [get_pins [$inst getName]/clk0] [get_pins [$inst getName]/clk1]
}
set latencies [dict create]
foreach pin $clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
        continue
    }
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    set inst [sta::sta_to_db_inst [$pin instance]]
    lassign [$inst getLocation] x y
    dict lappend latencies [list $clock [region_of [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]] $arrival
}
puts "flow: insertion delay at ss by clock and region (ns)"
puts [format "%-10s %-10s %6s %7s %7s %7s" clock region sinks min mean max]
foreach key [lsort [dict keys $latencies]] {
    set values [dict get $latencies $key]
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    puts [format "%-10s %-10s %6d %7.3f %7.3f %7.3f" {*}$key [llength $values] \
        [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
report_clock_skew
puts "flow: cts_trial timing at ss"
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage cts_trial
