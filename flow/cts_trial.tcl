# Trial clock tree
source [file join [file dirname [info script]] setup.tcl]
load_stage detail_place

# Build the stock tree on a copy of the placed design
# This trial measures insertion delay and skew by region before the floorplan
# and the designed trunk are frozen; the main flow does not continue from it.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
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
# Regions follow the SRAM columns from west to east: the edges are the column
# SRAMs' left and right sides.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set column_edges {}
foreach inst [sram_instances] {
    if {[string match u_raw_mem* [$inst getName]]} {
        continue
    }
    lappend column_edges [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] xMax] / double($dbu)}]
}
set column_edges [lsort -real -unique $column_edges]
if {[llength $column_edges] != 4} {
    error "cts_trial: expected two SRAM columns, found edges $column_edges"
}
lassign $column_edges a_west a_east b_west b_east
proc region_of {x} {
    foreach {name east_edge} [list west $::a_west column_a $::a_east gap $::b_west column_b $::b_east east 1e9] {
        if {$x < $east_edge} {
            return $name
        }
    }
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
    set x [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
    dict lappend latencies [list $clock [region_of $x]] $arrival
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
