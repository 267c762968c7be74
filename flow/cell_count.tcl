# Cells per unit
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef [file dirname [file normalize [info script]]]/../build/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_verilog $::env(FLOW_NETLIST)
link_design toa_engine

# Count by top-level instance
# SRAMs are left out of the cell count, as in the plan's figures.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create]
set areas [dict create]
set flops [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name [$inst getName]
    set unit [expr {[string first / $name] < 0 ? "(top)" : [string map {\\ {}} [lindex [split $name /] 0]]}]
    dict incr counts $unit
    dict incr flops $unit [regexp {__s?e?df} [$master getName]]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    dict set areas $unit [expr {[dict exists $areas $unit] ? [dict get $areas $unit] + $area : $area}]
}

puts [format "cell_count: %-22s %8s %8s %12s" unit cells flops "area um2"]
set total_cells 0
set total_flops 0
set total_area 0.0
foreach unit [lsort -dictionary [dict keys $counts]] {
    puts [format "cell_count: %-22s %8d %8d %12.0f" $unit [dict get $counts $unit] [dict get $flops $unit] [dict get $areas $unit]]
    incr total_cells [dict get $counts $unit]
    incr total_flops [dict get $flops $unit]
    set total_area [expr {$total_area + [dict get $areas $unit]}]
}
puts [format "cell_count: %-22s %8d %8d %12.0f" total $total_cells $total_flops $total_area]
