# Scan chain stitching

set block [ord::get_db_block]
set core_chains 8
set ring_chain 8

# Trace a clock net to its port
# Buffers, inverters and clock gates pass the clock on, and an inverter flips the
# edge. The answer is {port inverted}.
set ::clock_sources [dict create]
proc clock_source {net} {
    set name [$net getName]
    if {[dict exists $::clock_sources $name]} {
        return [dict get $::clock_sources $name]
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            dict set ::clock_sources $name [list [$bterm getName] 0]
            return [list [$bterm getName] 0]
        }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL"} {
        error "scan_stitch: clock net $name has no driver"
    }
    set master_name [[$driver getMaster] getName]
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    if {[regexp {clkp_[0-9]+$} $master_name]} {
        set upstream [[$driver findITerm CLK] getNet]
        set flip 0
    } elseif {[llength $inputs] == 1} {
        set upstream [[lindex $inputs 0] getNet]
        set flip [regexp {inv} $master_name]
    } else {
        error "scan_stitch: clock net $name is driven by [$driver getName] ($master_name), which is no buffer, inverter or clock gate"
    }
    lassign [clock_source $upstream] port inverted
    set source [list $port [expr {$inverted ^ $flip}]]
    dict set ::clock_sources $name $source
    return $source
}

# Order flops by nearest neighbour
# Each item is {x y inst}. The walk starts at the item nearest to the point given.
proc nearest_neighbour_order {items x y} {
    set order {}
    while {[llength $items] > 0} {
        set best 0
        set best_distance Inf
        set index 0
        foreach item $items {
            set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set item [lindex $items $best]
        set items [lreplace $items $best $best]
        lappend order [lindex $item 2]
        lassign $item x y
    }
    return $order
}

# Find the net on a flop's true output
proc flop_output {inst} {
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $output connect $net
    }
    return [$output getNet]
}

# Find the centre of a port's pin
proc port_place {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: the block has no port $name"
    }
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Remove the buffers and tie cell left without a load
# The RTL drives scan_out low, and synthesis buffers that constant onto each port.
proc remove_dead_driver {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                return
            }
        }
        odb::dbNet_destroy $net
        if {$driver eq "NULL" || ![regexp {__(buf|clkbuf|inv|clkinv|conb)_[0-9]+$} [[$driver getMaster] getName]]} {
            return
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                return
            }
        }
        set net NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
        puts "scan_stitch: removed [$driver getName] ([[$driver getMaster] getName]), which drove only scan_out"
        odb::dbInst_destroy $driver
    }
}

# Sort the scan flops by clock domain and edge
set domains [dict create clk {} ring_clk {}]
set flop_count 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__e?df[a-z]+_[0-9]+$} $master_name]} {
        error "scan_stitch: [$inst getName] ($master_name) is no scan flop, run scan_replace first"
    }
    if {![regexp {^sky130_fd_sc_hd__se?df[a-z]+_[0-9]+$} $master_name]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set falling 0
    if {$clock_pin eq "NULL"} {
        set clock_pin [$inst findITerm CLK_N]
        set falling 1
    }
    if {[$clock_pin getNet] eq "NULL"} {
        error "scan_stitch: [$inst getName] has no clock"
    }
    lassign [clock_source [$clock_pin getNet]] port inverted
    if {![dict exists $domains $port]} {
        error "scan_stitch: [$inst getName] is clocked from $port, which has no chain"
    }
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "scan_stitch: [$inst getName] is not placed"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $port [list $x $y $inst [expr {$falling ^ $inverted}]]
    incr flop_count
}
puts "scan_stitch: $flop_count scan flops, [llength [dict get $domains clk]] on clk, [llength [dict get $domains ring_clk]] on ring_clk"

# Split the core flops into regions
# Four columns of equal count, each cut in two at its median height, give eight
# regions of equal count from west to east. Chains take them in the order of their
# scan_in pins along the south edge.
set regions {}
set core_flops [lsort -real -index 0 [dict get $domains clk]]
set total [llength $core_flops]
set start 0
for {set column 0} {$column < 4} {incr column} {
    set end [expr {($column + 1) * $total / 4}]
    set column_flops [lsort -real -index 1 [lrange $core_flops $start [expr {$end - 1}]]]
    set half [expr {[llength $column_flops] / 2}]
    lappend regions [lrange $column_flops 0 [expr {$half - 1}]]
    lappend regions [lrange $column_flops $half end]
    set start $end
}
set core_pins {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend core_pins [list $chain {*}[port_place "scan_in\[$chain\]"]]
}
set region_of [dict create $ring_chain [dict get $domains ring_clk]]
foreach pin [lsort -real -index 1 $core_pins] region $regions {
    dict set region_of [lindex $pin 0] $region
}
set chain_regions [dict create]
foreach chain [lsort -integer [dict keys $region_of]] {
    dict set chain_regions $chain [dict get $region_of $chain]
}

# Stitch each chain
# Falling-edge flops lead a chain, so that each shift moves every bit exactly once.
# The chain must not end on a synchronizer's first stage, whose output may feed only
# the second stage, nor on a flop that already drives a port.
dict for {chain flops} $chain_regions {
    if {[llength $flops] == 0} {
        error "scan_stitch: chain $chain has no flops"
    }
    lassign [port_place "scan_in\[$chain\]"] x y
    set falling_items {}
    set rising_items {}
    foreach flop $flops {
        if {[lindex $flop 3]} {
            lappend falling_items [lrange $flop 0 2]
        } else {
            lappend rising_items [lrange $flop 0 2]
        }
    }
    set order [nearest_neighbour_order $falling_items $x $y]
    if {[llength $order] > 0} {
        lassign [[lindex $order end] getLocation] x y
    }
    lappend order {*}[nearest_neighbour_order $rising_items $x $y]

    set first_end [expr {[llength $rising_items] > 0 ? [llength $falling_items] : 0}]
    for {set index [expr {[llength $order] - 1}]} {$index >= $first_end} {incr index -1} {
        set inst [lindex $order $index]
        set output [flop_output $inst]
        if {![string match *stage1* [$inst getName]] && ![string match *stage1* [$output getName]]
            && [llength [$output getBTerms]] == 0} {
            break
        }
    }
    if {$index < $first_end} {
        error "scan_stitch: chain $chain has no flop that may end it"
    }
    set order [linsert [lreplace $order $index $index] end $inst]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    foreach inst $order {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [flop_output $inst]
    }

    # Replace the RTL's constant on scan_out
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
        $scan_out disconnect
        remove_dead_driver $old_net
    }
    $scan_out connect $previous

    set domain [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
    puts [format "scan_stitch: chain %d on %-8s %5d flops (%d on the falling edge), ends at %s" \
        $chain $domain [llength $order] [llength $falling_items] [[lindex $order end] getName]]
}
