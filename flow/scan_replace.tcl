# Scan flop replacement

set block [ord::get_db_block]
set db [ord::get_db]
set library_prefix sky130_fd_sc_hd__

# Find the scan enable
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
    error "scan_replace: the block has no connected scan_en port"
}
set scan_enable [$scan_enable_port getNet]

# Collect the flops
# Every sky130hd flop (df*, edf*) has a scan twin of the same drive and pins plus
# SCD and SCE. A latch has none, and the design must not have one.
set flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp "^${library_prefix}(e?df\[a-z\]+_\[0-9\]+)\$" $master_name]} {
        lappend flops $inst
    } elseif {[regexp "^${library_prefix}dl\[a-z\]+_\[0-9\]+\$" $master_name]
              && ![regexp {clkp_[0-9]+$} $master_name]} {
        error "scan_replace: [$inst getName] is a latch ($master_name) and has no scan twin"
    }
}
if {[llength $flops] == 0} {
    error "scan_replace: no flops found"
}
puts "scan_replace: [llength $flops] flops to replace"

# Swap each flop for its twin
# A master swap needs equal pins, so the twin is a new instance of the same name
# with the old connections. SCD takes the flop's own output until the chains are
# stitched after global placement, so that no pin floats and placement sees no
# chain wiring.
set swapped [dict create]
foreach inst $flops {
    set master_name [[$inst getMaster] getName]
    set twin_name ${library_prefix}s[string range $master_name [string length $library_prefix] end]
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "scan_replace: no scan twin $twin_name for [$inst getName]"
    }

    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set output [$inst findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        set output [$inst findITerm Q_N]
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        error "scan_replace: [$inst getName] drives nothing"
    }
    set output_net [$output getNet]
    set name [$inst getName]
    set group [$inst getGroup]
    set keep [$inst isDoNotTouch]
    set placement [list [$inst getPlacementStatus] [$inst getOrient] {*}[$inst getLocation]]

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    [$scan_inst findITerm SCD] connect $output_net
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    $scan_inst setDoNotTouch $keep
    lassign $placement status orient x y
    if {$status ne "NONE"} {
        $scan_inst setOrient $orient
        $scan_inst setLocation $x $y
        $scan_inst setPlacementStatus $status
    }

    dict incr swapped "$master_name -> $twin_name"
}

# Report the swaps
dict for {swap count} $swapped {
    puts [format "scan_replace: %6d  %s" $count $swap]
}
