# Repair on a routed database

set flow_dir [file dirname [file normalize [info script]]]
set project_root [file dirname $flow_dir]
set build_dir $project_root/build
set stage_dir $build_dir/flow
if {[info exists ::env(FLOW_STAGE_DIR)]} {
    set stage_dir $::env(FLOW_STAGE_DIR)
}
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
file mkdir $stage_dir

set thread_count 8
if {[info exists ::env(FLOW_THREADS)]} {
    set thread_count $::env(FLOW_THREADS)
}
set_thread_count $thread_count

source $flow_dir/fill.tcl
source $flow_dir/router_check.tcl

# Corners with their Liberty and sign-off extraction names
set corner_names [dict create ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95]
set fill_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 \
    sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# Read every corner's Liberty
# The SRAM has only a typical view, which serves every corner.
proc read_corner_libraries {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        set name [dict get $::corner_names $corner]
        read_liberty -corner $corner $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$name.lib
        read_liberty -corner $corner $::build_dir/sram/${::sram_master}_TT_1p8V_25C.lib
    }
}

# Read parasitics with the hierarchy divider that their file declares
# Sign-off writes '|', and the flat names that contain '/' match only with it.
proc read_corner_spef {corner spef} {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    sta::set_path_divider $divider
    read_spef -corner $corner $spef
    sta::set_path_divider /
}

# Extract a database in a session of its own, one corner at a time
# The kit's rules give maximum RC at ss, nominal at tt and minimum at ff.
# Extraction reorders the wires that it reads and can drop the router's patches,
# so it never runs on the database that a stage edits and writes.
# The technology LEF gives the cut layers no resistance, so each cut gets the
# kit's contact resistance from the extract section of its Magic technology file
# (mcon 9.3, via 4.5, via2 3.41, via3 3.41 and via4 0.38 ohm). Without them, run
# rel6's final base read -0.080 ns on the kit's extraction where sign-off read
# -0.091 ns on the same path (runs/rel6.rst).
set corner_rules [dict create ss max tt nom ff min]
set cut_resistances [dict create mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38]

proc extract_corner_spefs {odb prefix corners} {
    set files {}
    foreach corner $corners {
        set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $::corner_rules $corner].calibre
        set spef $::stage_dir/${prefix}_$corner.spef
        set script $::stage_dir/${prefix}_${corner}_extract.tcl
        set file [open $script w]
        puts $file "read_db $odb"
        dict for {layer ohms} $::cut_resistances {
            puts $file "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms"
        }
        puts $file "define_process_corner -ext_model_index 0 X"
        puts $file "extract_parasitics -ext_model_file $rules"
        puts $file "write_spef $spef"
        close $file
        puts "flow: extracting $odb at $corner with [file tail $rules]"
        file delete -force $spef
        exec [info nameofexecutable] -exit -no_init $script >@ stdout 2>@ stderr
        if {![file exists $spef]} {
            error "flow: extraction of $odb wrote no $corner parasitics"
        }
        lappend files $spef
    }
    return $files
}

# Load a routed database with parasitics and constraints
# Parasitics come before the constraints, because the port budgets are set from
# the mean clock arrival when the SDC is read.
proc load_routed {odb sdc corners spef_files} {
    read_corner_libraries $corners
    read_db $odb
    annotate_routed $sdc $corners $spef_files
}

proc annotate_routed {sdc corners spef_files} {
    foreach corner $corners spef $spef_files {
        read_corner_spef $corner $spef
    }
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]
    source $::flow_dir/wire_rc.tcl
}

# Report the figures that repair must move
proc report_repair_timing {label corners} {
    foreach corner $corners {
        puts [format "repair: %-6s %s setup WNS %7.3f ns, hold WNS %7.3f ns" $label $corner \
            [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
    }
    puts [format "repair: %-6s setup TNS %.3f ns, hold TNS %.3f ns" $label \
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    puts [format "repair: %-6s slew violators %d, capacitance violators %d" $label \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
    report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 3
}

# Free the filled sites
# remove_fillers takes only the fill cells, whose LEF class is CORE SPACER. The
# decap cells that finish placed beside them carry the same FILLER_ prefix.
proc remove_fill {} {
    remove_fillers
    set decaps 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match FILLER_* [$inst getName]]} {
            odb::dbInst_destroy $inst
            incr decaps
        }
    }
    puts "flow: removed the fill cells and $decaps decap cells"
}

# Pad the tie cells that have room
# conb_1 and and2_0 beside some cells break npc.2, so each gets a site of
# padding on each side (scripts/npc_pairs.py lists the pairs). Cells of the two
# that already abut a cell or an SRAM edge stay unpadded,
# because the placement check would refuse the unchanged layout. The padding is
# dropped before fill, which abuts tie cells as in finish.
proc pad_tie_cells {} {
    set block [ord::get_db_block]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_cells [dict create]
    set macros {}
    set ties {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            continue
        }
        dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
        if {[[$inst getMaster] getName] in {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}} {
            lappend ties $inst
        }
    }
    set padded {}
    foreach inst $ties {
        set box [$inst getBBox]
        set left [expr {[$box xMin] - $site_width}]
        set right [expr {[$box xMax] + $site_width}]
        set room 1
        foreach cell [dict get $row_cells [$box yMin]] {
            lassign $cell x_min x_max other
            if {$other ne $inst && $x_max > $left && $x_min < $right} {
                set room 0
                break
            }
        }
        foreach macro $macros {
            lassign $macro x_min y_min x_max y_max
            if {$x_max >= $left && $x_min <= $right && $y_max > [$box yMin] && $y_min < [$box yMax]} {
                set room 0
                break
            }
        }
        if {$room} {
            dpl::set_padding_inst $inst 1 1
            lappend padded $inst
        }
    }
    puts "flow: padded [llength $padded] tie and and2_0 cells, [expr {[llength $ties] - [llength $padded]}] abut a cell or an SRAM"
    return $padded
}

proc unpad_tie_cells {padded} {
    foreach inst $padded {
        dpl::set_padding_inst $inst 0 0
    }
}

# Record each cell's master and place, and the pins of every net
proc record_placement {} {
    set placed [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus] \
            [$inst getOrient]]
    }
    return $placed
}

proc net_pins {} {
    set found [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

# Freeze the flops and the clock tree
# Clock nets are dont_touch, and so are the clock buffers and inverters. A
# dont_touch cell refuses a buffer at its input pins (ODB-1211), which stops
# repair_design on a clock gate's enable, so clock gates and flops are kept at
# their size instead: every drive strength of their masters in use is dont_use.
# The marks are taken off again before the database is written.
proc freeze_clock_and_flops {} {
    set block [ord::get_db_block]
    set ::thawed {}
    set frozen [dict create]
    set sized_cells [get_lib_cells -of_objects [all_registers -cells]]
    foreach cell [all_registers -cells] {
        dict set frozen [[sta::sta_to_db_inst $cell] getName] 1
    }
    set clock_nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        if {![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend ::thawed $net
        }
        incr clock_nets
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            dict set frozen [$inst getName] 1
            set clock_only 1
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] ne "CLOCK"} {
                    set clock_only 0
                }
            }
            if {$clock_only && ![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                lappend ::thawed $inst
            } elseif {!$clock_only} {
                set sized_cells [concat $sized_cells [get_lib_cells */[[$inst getMaster] getName]]]
            }
        }
    }
    set families {}
    foreach cell $sized_cells {
        lappend families */[regsub {_[0-9]+$} [get_name $cell] {}]_*
    }
    set_dont_use [get_lib_cells [lsort -unique $families]]
    puts "flow: froze [dict size $frozen] flops and clock cells and $clock_nets clock nets"
    return $frozen
}

proc thaw_clock {} {
    foreach object $::thawed {
        $object setDoNotTouch 0
    }
}

# Open an incremental global route on the base layers
# The detailed router takes its layers from set_routing_layers as well.
proc start_incremental_route {} {
    set_routing_layers -signal met1-met4 -clock met2-met4
    set_global_routing_layer_adjustment met1 0.35
    set_global_routing_layer_adjustment met2 0.35
    set_global_routing_layer_adjustment met3 0.1
    set_global_routing_layer_adjustment met4 0.1
    global_route -start_incremental
}

# Mend hold misses that repair left
# repair_timing -hold can leave endpoints (RSZ-0064). A delay cell goes in front
# of each failing pin until its slack at the named corners is met.
proc mend_hold_endpoints {corners margin {limit 4}} {
    set added 0
    for {set round 1} {$round <= $limit} {incr round} {
        set pins {}
        foreach corner $corners {
            foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
                set pin [get_full_name [get_property $path endpoint]]
                if {[lsearch -exact $pins $pin] < 0} {
                    lappend pins $pin
                }
            }
        }
        if {[llength $pins] == 0} {
            break
        }
        set mended 0
        foreach pin $pins {
            set load [get_pins -quiet $pin]
            if {[llength $load] == 0} {
                puts "flow: $pin is a port, left as it is"
                continue
            }
            set name hold_mend_[incr ::hold_mend_count]
            if {[catch {insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins $load \
                    -buffer_name $name -net_name ${name}_net} message]} {
                puts "flow: no delay cell before $pin: $message"
                continue
            }
            incr mended
        }
        incr added $mended
        if {$mended == 0} {
            break
        }
        puts "flow: round $round put delay cells before $mended of [llength $pins] pins"
    }
    return $added
}

# Repeat the long routed wires that repair_design misses
# repair_design finds a transition miss on the extracted parasitics, but plans
# its repeaters on a Steiner tree drawn straight across the SRAMs. The router
# takes such a net around the macro, so the tree comes out several times shorter
# (net15056 of run r3: 548 um estimated, 3,775 um routed, 3.60 ns at its load),
# meets the limit and gets no repeater. Here each net with a load over its limit
# is followed along its own routed wire, and a buffer goes in wherever the wire
# behind a point grows past max_length. The new nets are then estimated from
# placement like every other changed net.
# With split_share above 0, a net's limit is also that share of its own routed
# length, so that every net over its transition limit gets a repeater.
proc repeat_long_routes {max_length buffer_cell report {split_share 0} {skip {}}} {
    report_check_types -max_slew -violators > $report
    set nets [dict create]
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
        dict set nets [$net getName] $net
    }
    close $file

    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set limit [expr {round($max_length * $dbu)}]
    set added 0
    set repeated 0
    set frozen 0
    set unread 0
    dict for {name net} $nets {
        if {[$net getName] in $skip} {
            continue
        }
        if {[$net isDoNotTouch] || [$net getSigType] ni {SIGNAL RESET SCAN}} {
            incr frozen
            continue
        }
        set net_limit $limit
        if {$split_share > 0 && [$net getWire] ne "NULL"} {
            set routed 0
            foreach segment [lindex [route_segments [$net getWire]] 0] {
                lassign $segment x1 y1 x2 y2
                incr routed [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
            }
            set net_limit [expr {min($limit, round($routed * $split_share))}]
        }
        set count [repeat_routed_net $net $net_limit $buffer_cell $dbu]
        if {$count < 0} {
            puts "flow: the wire of $name does not join its pins, left to repair_design"
            incr unread
        } elseif {$count > 0} {
            incr repeated
            incr added $count
        }
    }
    puts "flow: [dict size $nets] nets over their transition limit: $repeated repeated with $added buffers along\
        their routes, $frozen frozen, $unread unread, the rest left to repair_design"
    return $added
}

# Buffer the long output wires of registers on paths that miss setup
# Flops keep their size and place in a routed repair (freeze_clock_and_flops), so
# setup repair can only rebuffer their output nets. On run rel6's base it failed
# there (RSZ-0075 on gain5620): g_lane[3].u_lane/point_weight[2] sits 400 um from
# its only load and 1,200 um from its logic, drove 134 fF at 1.16 ns from clock
# to output, and the route after each of four settle rounds read 0.06 to 0.10 ns
# worse than the round's estimate on that path (runs/rel6.rst). Each register
# output that starts a path with negative setup slack and whose routed wire is
# longer than min_length um gets a buffer beside the register, which then drives
# the wire and every load of the net.
proc buffer_register_outputs {min_length buffer_cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set registers [dict create]
    foreach cell [all_registers -cells] {
        dict set registers [get_full_name $cell] 1
    }
    set nets [dict create]
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
        set start [get_property $path startpoint]
        if {[get_property $start direction] ne "output"} {
            continue
        }
        if {![dict exists $registers [get_full_name [get_cells -of_objects $start]]]} {
            continue
        }
        set net [[sta::sta_to_db_pin $start] getNet]
        if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ni {SIGNAL RESET SCAN} \
                || [$net getWire] eq "NULL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        dict set nets [$net getName] [list $net [sta::sta_to_db_pin $start]]
    }
    set added 0
    dict for {name entry} $nets {
        lassign $entry net driver
        set routed 0
        foreach segment [lindex [route_segments [$net getWire]] 0] {
            lassign $segment x1 y1 x2 y2
            incr routed [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        }
        if {$routed <= $min_length * $dbu} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [sta_pin_of $iterm]
            }
        }
        set box [$driver getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        # Names stay unique over the rounds and sessions that add such buffers
        while {[$block findInst register_repeater_[incr ::register_repeater_count]] ne "NULL"} {}
        set buffer_name register_repeater_$::register_repeater_count
        if {[catch {insert_buffer -buffer_cell $buffer_cell -load_pins $loads -location $location \
                -buffer_name $buffer_name -net_name ${buffer_name}_net} message]} {
            puts "flow: no buffer on $name: $message"
            continue
        }
        puts [format "flow: %s (routed %.0f um) is driven through %s beside its register" $name \
            [expr {$routed / double($dbu)}] $buffer_name]
        incr added
    }
    puts "flow: [dict size $nets] register outputs start paths that miss setup, $added buffered beside the register"
    return $added
}

# Find the short nets that the router took far round
# Run rel2's detailed route took the SRAM output tmpl_read_data[89] (pins 22.7 um
# apart, the capture register beside the macro's top edge) 456 um along the edge
# and back, because its global route found no room in the gcells above the pin;
# the pin then drove 90.4 fF against the SDC's 27.56 fF at sign-off. repair_design
# plans on a Steiner tree and sees no miss on such a net, and a repeater along the
# detour would leave the pin on half of it. A net over its transition or
# capacitance limit on its own route whose pins span at most max_span um and whose
# routed wire is more than ratio times that span and 100 um longer is listed here.
proc find_detours {report max_span ratio} {
    report_check_types -max_slew -max_capacitance -violators > $report
    set names {}
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        # A bus pin of the SRAM matches only without escaped brackets
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {[llength $pin] == 0} {
            set pin [get_pins -quiet $name]
        }
        if {[llength $pin] == 0} {
            error "flow: $report names $name, which is no pin"
        }
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {[$net getName] ni $names} {
            lappend names [$net getName]
        }
    }
    close $file

    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set detours {}
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {[$net getSigType] ni {SIGNAL RESET SCAN} || [$net getWire] eq "NULL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set span [net_pin_span $net]
        set routed 0
        foreach segment [lindex [route_segments [$net getWire]] 0] {
            lassign $segment x1 y1 x2 y2
            incr routed [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        }
        set span_um [expr {$span / double($dbu)}]
        set routed_um [expr {$routed / double($dbu)}]
        if {$span_um <= $max_span && $routed_um > $ratio * $span_um && $routed_um > $span_um + 100} {
            puts [format "flow: %s is routed %.1f um for pins %.1f um apart" $name $routed_um $span_um]
            lappend detours $name
        }
    }
    puts "flow: [llength $names] nets over their limits on their routes, [llength $detours] of them detoured"
    return $detours
}

# Half perimeter of the box round a net's pins, in database units
proc net_pin_span {net} {
    set box [net_pin_box $net]
    lassign $box x1 y1 x2 y2
    return [expr {$x2 - $x1 + $y2 - $y1}]
}

proc net_pin_box {net} {
    set x1 {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        if {$x1 eq {}} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
            continue
        }
        set x1 [expr {min($x1, [$box xMin])}]
        set y1 [expr {min($y1, [$box yMin])}]
        set x2 [expr {max($x2, [$box xMax])}]
        set y2 [expr {max($y2, [$box yMax])}]
    }
    return [list $x1 $y1 $x2 $y2]
}

# Guide a net within the box round its pins
# The net's guides are replaced by one guide on every layer from li1 to met4
# over the box round its pins widened by two gcells, so that the detailed router
# joins it within that box. Returns 0 and leaves the guides when the pins' own
# box reaches more than 5 um into an SRAM, round which the route has to go. The
# SRAM's own pins reach 1.06 um into it from its edge.
proc box_guides {net} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set grid [[$block getGCellGrid] getGridX]
    set margin [expr {2 * ([lindex $grid 2] - [lindex $grid 1])}]
    set depth [expr {5 * [$block getDbUnitsPerMicron]}]
    lassign [net_pin_box $net] x1 y1 x2 y2
    foreach macro [sram_boxes] {
        lassign $macro left bottom right top
        if {$x1 < $right - $depth && $x2 > $left + $depth && $y1 < $top - $depth && $y2 > $bottom + $depth} {
            return 0
        }
    }
    set die [$block getDieArea]
    set x1 [expr {max([$die xMin], $x1 - $margin)}]
    set y1 [expr {max([$die yMin], $y1 - $margin)}]
    set x2 [expr {min([$die xMax], $x2 + $margin)}]
    set y2 [expr {min([$die yMax], $y2 + $margin)}]
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    set layers [lmap name {li1 met1 met2 met3 met4} {$tech findLayer $name}]
    for {set level 0} {$level < [llength $layers]} {incr level} {
        set layer [lindex $layers $level]
        set via_layer [lindex $layers [expr {min($level + 1, [llength $layers] - 1)}]]
        odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] 0
    }
    return 1
}

# Boxes of the SRAMs, found once
proc sram_boxes {} {
    if {![info exists ::sram_box_list]} {
        set ::sram_box_list {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] eq $::sram_master} {
                set box [$inst getBBox]
                lappend ::sram_box_list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[llength $::sram_box_list] != 7} {
            error "flow: expected 7 instances of $::sram_master, found [llength $::sram_box_list]"
        }
    }
    return $::sram_box_list
}

# Length that a net's guides lay out, in database units
# Each guide is a strip of gcells on one layer; its length is taken from the
# centre of its first gcell to the centre of its last.
proc guide_length {net gcell} {
    set length 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        incr length [expr {max(0, max([$box dx], [$box dy]) - $gcell)}]
    }
    return $length
}

# Route detoured nets again inside the box round their pins
# Each listed net that still has its wire loses it and is guided within the box
# round its pins (box_guides). Called after the incremental global route has
# stored its guides, so that it cannot replace them. Returns the nets freed.
proc reroute_detours {names} {
    set block [ord::get_db_block]
    set freed 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            continue
        }
        if {![box_guides $net]} {
            puts "flow: $name reaches into an SRAM and keeps its route"
            continue
        }
        odb::dbWire_destroy [$net getWire]
        incr freed
    }
    puts "flow: freed $freed detoured nets for a route within the box round their pins"
    return $freed
}

# Guide the detours of an incremental global route within their pins' box
# On a routed block the incremental global route finds most gcells full and
# takes new nets far round: on run rel2's ECO it guided 34 of the 1,441 nets
# that the settle step changed along more than three times their pins' span and
# 100 um more. Sign-off found 243 pins over 1.0 ns there, the worst (6.08 ns at
# ss) on one of them, net11977, whose pins lie 568 um apart and whose guides run
# 5.13 mm and its wire 4.60 mm. Such a net is guided within the box round its
# pins instead, and the detailed router, which sees the real tracks, finds its
# way there.
proc box_detoured_guides {names} {
    set block [ord::get_db_block]
    set grid [[$block getGCellGrid] getGridX]
    set gcell [expr {[lindex $grid 2] - [lindex $grid 1]}]
    set dbu [$block getDbUnitsPerMicron]
    set boxed 0
    set kept 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL RESET SCAN}} {
            continue
        }
        if {[llength [$net getBTerms]] > 0 || [llength [$net getGuides]] == 0} {
            continue
        }
        set span [net_pin_span $net]
        if {[guide_length $net $gcell] <= 3 * $span + 100 * $dbu} {
            continue
        }
        if {[box_guides $net]} {
            incr boxed
        } else {
            incr kept
        }
    }
    puts "flow: guided $boxed detoured nets within their pins' box, $kept detours round an SRAM kept"
    return $boxed
}

# Read a routed wire as segments, and the points where vias and paths start
proc route_segments {wire} {
    set segments {}
    set points {}
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        set point [$path cget -point]
        set x [$point getX]
        set y [$point getY]
        lappend points [list $x $y]
        while {[$iterator getNextShape $shape]} {
            set point [$shape cget -point]
            set next_x [$point getX]
            set next_y [$point getY]
            if {[[$shape cget -shape] isVia]} {
                lappend points [list $next_x $next_y]
            } elseif {$next_x != $x || $next_y != $y} {
                lappend segments [list $x $y $next_x $next_y]
            }
            set x $next_x
            set y $next_y
        }
    }
    return [list $segments $points]
}

# Buffer one net along its routed wire
# The wire becomes a graph whose edges are at most 25 um long, split also where
# a via or another path lands on a segment. The tree from the driver is walked
# from the leaves up. Returns the buffers added, or -1 when the wire does not
# join every load to its driver.
proc repeat_routed_net {net limit buffer_cell dbu} {
    set wire [$net getWire]
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$wire eq "NULL" || $driver eq "NULL" || [llength [$net getBTerms]] > 0} {
        return -1
    }

    # Build the graph
    lassign [route_segments $wire] segments points
    set piece [expr {25 * $dbu}]
    array set on_row {}
    array set on_column {}
    foreach segment $segments {
        lassign $segment x1 y1 x2 y2
        lappend points [list $x1 $y1] [list $x2 $y2]
    }
    foreach point $points {
        lassign $point x y
        lappend on_row($y) $x
        lappend on_column($x) $y
    }
    array set edges {}
    foreach segment $segments {
        lassign $segment x1 y1 x2 y2
        if {$y1 == $y2} {
            set low [expr {min($x1, $x2)}]
            set high [expr {max($x1, $x2)}]
            set cuts [list $low $high]
            foreach x $on_row($y1) {
                if {$x > $low && $x < $high} {
                    lappend cuts $x
                }
            }
            for {set x [expr {$low + $piece}]} {$x < $high} {incr x $piece} {
                lappend cuts $x
            }
            set points [lmap x [lsort -integer -unique $cuts] {list $x $y1}]
        } elseif {$x1 == $x2} {
            set low [expr {min($y1, $y2)}]
            set high [expr {max($y1, $y2)}]
            set cuts [list $low $high]
            foreach y $on_column($x1) {
                if {$y > $low && $y < $high} {
                    lappend cuts $y
                }
            }
            for {set y [expr {$low + $piece}]} {$y < $high} {incr y $piece} {
                lappend cuts $y
            }
            set points [lmap y [lsort -integer -unique $cuts] {list $x1 $y}]
        } else {
            set points [list [list $x1 $y1] [list $x2 $y2]]
        }
        for {set i 1} {$i < [llength $points]} {incr i} {
            lassign [lindex $points [expr {$i - 1}]] xa ya
            lassign [lindex $points $i] xb yb
            set length [expr {abs($xb - $xa) + abs($yb - $ya)}]
            lappend edges($xa,$ya) $xb,$yb $length
            lappend edges($xb,$yb) $xa,$ya $length
        }
    }
    if {[array size edges] == 0} {
        return -1
    }

    # Join each pin to the points on its shapes
    # Wires can meet only through a pin shape (a diode beside the buffer that it
    # guards), so every point on the pin is tied to a node at the pin's centre.
    set nodes [array names edges]
    set reach [expr {$dbu / 5}]
    set pin_node [dict create]
    foreach iterm [concat [list $driver] $loads] {
        set box [$iterm getBBox]
        set x_min [expr {[$box xMin] - $reach}]
        set x_max [expr {[$box xMax] + $reach}]
        set y_min [expr {[$box yMin] - $reach}]
        set y_max [expr {[$box yMax] + $reach}]
        set x_centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set y_centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set centre $x_centre,$y_centre
        set touching {}
        set nearest ""
        set nearest_distance 0
        foreach node $nodes {
            lassign [split $node ,] x y
            if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
                lappend touching $node
            }
            set distance [expr {abs($x - $x_centre) + abs($y - $y_centre)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $node
                set nearest_distance $distance
            }
        }
        if {[llength $touching] == 0} {
            set touching [list $nearest]
        }
        foreach node $touching {
            if {$node ne $centre} {
                lappend edges($centre) $node 0
                lappend edges($node) $centre 0
            }
        }
        dict set pin_node $iterm $centre
    }

    # Walk the wire from the driver
    set root [dict get $pin_node $driver]
    array set parent [list $root ""]
    array set step_length [list $root 0]
    set queue [list $root]
    while {[llength $queue] > 0} {
        set queue [lassign $queue node]
        foreach {next length} $edges($node) {
            if {![info exists parent($next)]} {
                set parent($next) $node
                set step_length($next) $length
                lappend queue $next
            }
        }
    }

    # Keep the branches that lead to a load
    array set children {}
    array set held {}
    array set kept {}
    foreach iterm $loads {
        set node [dict get $pin_node $iterm]
        if {![info exists parent($node)]} {
            return -1
        }
        lappend held($node) [sta_pin_of $iterm]
        while {$node ne $root && ![info exists kept($node)]} {
            set kept($node) 1
            lappend children($parent($node)) $node
            set node $parent($node)
        }
    }
    set order {}
    set stack [list $root]
    while {[llength $stack] > 0} {
        set node [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        lappend order $node
        if {[info exists children($node)]} {
            lappend stack {*}$children($node)
        }
    }

    # Buffer each branch whose wire grows past the limit
    set added 0
    array set behind {}
    array set pins {}
    foreach node [lreverse $order] {
        set pins($node) {}
        if {[info exists held($node)]} {
            set pins($node) $held($node)
        }
        set branches {}
        set total 0
        if {[info exists children($node)]} {
            foreach child $children($node) {
                set wire_length [expr {$behind($child) + $step_length($child)}]
                lappend branches [list $wire_length $child]
                incr total $wire_length
            }
        }
        foreach branch [lsort -integer -decreasing -index 0 $branches] {
            lassign $branch wire_length child
            if {$total > $limit && $behind($child) > 0} {
                lassign [split $child ,] x y
                set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
                set name route_repeater_[incr ::route_repeater_count]
                if {![catch {insert_buffer -buffer_cell $buffer_cell -load_pins $pins($child) -location $location \
                        -buffer_name $name -net_name ${name}_net} buffer]} {
                    set pins($child) [get_pins [get_full_name $buffer]/A]
                    set total [expr {$total - $behind($child)}]
                    set behind($child) 0
                    incr added
                } else {
                    puts "flow: no repeater on [$net getName]: $buffer"
                }
            }
            lappend pins($node) {*}$pins($child)
        }
        set behind($node) $total
    }
    return $added
}

# Find a pin in the timer by its database name
proc sta_pin_of {iterm} {
    set name [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_pins [string map {[ \\[ ] \\]} $name]]
}

# Legalize the new and resized cells
# New cells go first, with every other cell LOCKED. Resized cells follow, with
# every other cell LOCKED again, and move by 7 um across and one row at most from
# the place where repair resized them, which keeps the sum of both under 10 um
# for the ECO. The base's post-route stage sets resize_reach wider, since its
# cells may move: on rel1's post-route layout the settle step's one setup fix, a
# larger g_lane[3].u_lane/_07554_ on the path to sum_g[34], found no site within
# 7 um and a row and was undone, and the path kept its -0.013 ns at sign-off
# (runs/settle.rst). A resized cell that finds no site within the reach gets its
# old size and place back and is held, and its net is left to the reports.
# Cells are PLACED again after each step.
set resize_reach {7 3}
proc legalize_changed {placed frozen} {
    lassign $::resize_reach reach_x reach_y
    set block [ord::get_db_block]
    set unchanged {}
    set resized {}
    set added {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        set name [$inst getName]
        if {![dict exists $placed $name]} {
            lappend added $inst
        } elseif {[lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} {
            lappend resized $inst
        } else {
            lappend unchanged $inst
        }
    }
    foreach inst [concat $unchanged $resized] {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $resized {
        $inst setPlacementStatus PLACED
    }
    foreach inst $added {
        $inst setPlacementStatus LOCKED
    }

    set restored {}
    if {[llength $resized] > 0} {
        for {set attempt 1} {$attempt <= 10} {incr attempt} {
            utl::teeStringBegin
            set failed [catch {detailed_placement -max_displacement $::resize_reach} message]
            set output [utl::teeStringEnd]
            if {!$failed} {
                break
            }
            set names [regexp -all -inline -line {DPL-0035\]\s+(\S+)} $output]
            if {[llength $names] == 0 || $attempt == 10} {
                error "flow: legalization failed: $message"
            }
            foreach {line name} $names {
                set inst [$block findInst $name]
                if {$inst eq "NULL" || ![dict exists $placed $name]} {
                    error "flow: $name finds no site within $reach_x um across and $reach_y um up or down"
                }
                lassign [dict get $placed $name] master location status orient
                $inst swapMaster [[ord::get_db] findMaster $master]
                $inst setOrient $orient
                $inst setLocation {*}$location
                $inst setPlacementStatus LOCKED
                lappend restored $inst
            }
            # Put back the orientation too, since a row move flips it
            # Restored with the old place and a flipped orientation, a cell's rails
            # short VDD to VSS (two cells of the ECO on run r1).
            foreach inst $resized {
                lassign [dict get $placed [$inst getName]] master location status orient
                $inst setOrient $orient
                $inst setLocation {*}$location
            }
            puts "flow: [expr {[llength $names] / 2}] resized cells find no site within $reach_x um across and\
                $reach_y um up or down, size and place restored"
        }
    }
    lappend added {*}[repeat_restored_nets $restored $placed $added]
    foreach inst [concat $unchanged $resized $added] {
        $inst setPlacementStatus PLACED
    }
    puts "flow: legalized [llength $added] new and [expr {[llength $resized] - [llength $restored]}] resized cells"
    check_placement -verbose
    check_row_orientation [concat $resized $added]
}

# Repeat the long nets of cells whose resize was undone
# On run rel3's ECO, repair_design sized up gain10048, a buf_2 driving 7 pins over
# 537 um of routed wire (pins 419 um apart), and the cell found no site within
# 7 um and a row; legalize_changed put its old size back in the functional step
# and in the settle step, and sign-off found 9 pins at 1.064 ns at ss against the
# ECO's 1.0 ns (runs/rel3.rst). A new cell may go to any free site, so such a net
# gets a repeater where half of its routed wire lies behind, as the settle step
# does for nets that repair_design leaves over their limit. Only nets of at
# least 200 um of routed wire are repeated: a shorter net gains too little from
# a repeater to pay for a new cell. The new cells are legalized with every
# other cell LOCKED, and returned.
proc repeat_restored_nets {restored placed added} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set min_length [expr {200 * $dbu}]
    set repeated 0
    set count 0
    foreach inst $restored {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getWire] eq "NULL"} {
                continue
            }
            if {[$net isDoNotTouch] || [$net getSigType] ni {SIGNAL RESET SCAN}} {
                continue
            }
            set routed 0
            foreach segment [lindex [route_segments [$net getWire]] 0] {
                lassign $segment x1 y1 x2 y2
                incr routed [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
            }
            if {$routed < $min_length} {
                continue
            }
            set buffers [repeat_routed_net $net [expr {round($routed * 0.5)}] sky130_fd_sc_hd__buf_8 $dbu]
            if {$buffers > 0} {
                incr repeated
                incr count $buffers
                puts [format "flow: %s (%.0f um routed) of restored %s repeated with %d buffers" [$net getName] \
                    [expr {double($routed) / $dbu}] [$inst getName] $buffers]
            }
        }
    }
    if {$count == 0} {
        return {}
    }
    set known [dict create]
    foreach inst $added {
        dict set known [$inst getName] 1
    }
    set new {}
    set others {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {PLACED LOCKED}} {
            continue
        }
        if {![dict exists $placed $name] && ![dict exists $known $name]} {
            lappend new $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            lappend others $inst
            $inst setPlacementStatus LOCKED
        }
    }
    foreach inst $new {
        $inst setPlacementStatus PLACED
    }
    detailed_placement
    foreach inst $others {
        $inst setPlacementStatus PLACED
    }
    foreach inst $new {
        $inst setPlacementStatus LOCKED
    }
    puts "flow: $repeated nets of restored cells repeated with $count buffers, legalized"
    return $new
}

# Check that each cell lies in its row's orientation
# check_placement accepts a cell whose rails are swapped against its row's.
proc check_row_orientation {insts} {
    set row_orients [dict create]
    foreach row [[ord::get_db_block] getRows] {
        dict set row_orients [[$row getBBox] yMin] [$row getOrient]
    }
    set allowed [dict create R0 {R0 MY} MX {MX R180}]
    set wrong 0
    foreach inst $insts {
        set y [[$inst getBBox] yMin]
        if {![dict exists $row_orients $y]} {
            error "flow: [$inst getName] lies on no row"
        }
        if {[$inst getOrient] ni [dict get $allowed [dict get $row_orients $y]]} {
            if {[incr wrong] <= 5} {
                puts "flow: [$inst getName] is [$inst getOrient] in a [dict get $row_orients $y] row"
            }
        }
    }
    if {$wrong > 0} {
        error "flow: $wrong changed cells lie against their row's orientation"
    }
    puts "flow: [llength $insts] changed cells lie in their rows' orientation"
}

# Compare the cells with the recorded placement
proc placement_changes {placed} {
    set block [ord::get_db_block]
    set changes [dict create added {} resized {} moved {} removed {}]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $placed $name]} {
            dict lappend changes added $name
            continue
        }
        lassign [dict get $placed $name] old_master old_location
        if {$old_master ne [[$inst getMaster] getName]} {
            dict lappend changes resized $name
        }
        if {$old_location ne [$inst getLocation]} {
            dict lappend changes moved $name
        }
    }
    dict for {name entry} $placed {
        if {[$block findInst $name] eq "NULL"} {
            dict lappend changes removed $name
        }
    }
    return $changes
}

# Stop if a flop or a clock cell changed
proc check_frozen {placed frozen} {
    set changes [placement_changes $placed]
    foreach change {resized moved removed} {
        foreach name [dict get $changes $change] {
            if {[dict exists $frozen $name]} {
                error "flow: repair $change the frozen cell $name"
            }
        }
    }
    puts [format "flow: repair added %d, resized %d, moved %d and removed %d cells, none of them frozen" \
        [llength [dict get $changes added]] [llength [dict get $changes resized]] \
        [llength [dict get $changes moved]] [llength [dict get $changes removed]]]
}

# Names of the nets whose pins differ from a net_pins record
proc changed_nets {pins_before} {
    set names {}
    dict for {name pins} [net_pins] {
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
            continue
        }
        lappend names $name
    }
    return $names
}

# Free the wires of every net whose pins changed or moved, and route them globally
# The incremental route stops after five congestion rounds and leaves the rest
# to the detailed router. Unbounded, it was still in its rounds after 10 minutes
# for 1,800 nets, because the base layout's own congestion never clears there.
proc end_incremental_route {pins_before report} {
    set block [ord::get_db_block]
    set rerouted 0
    set rerouted_names {}
    foreach name [changed_nets $pins_before] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
        lappend rerouted_names $name
    }
    global_route -end_incremental -congestion_iterations 5 -allow_congestion -congestion_report_file $report
    puts "flow: $rerouted nets rerouted"
    box_detoured_guides $rerouted_names
}

# Route in detail, freeing pins without access
# On a routed block the router can stop with DRT-1231 on a pin beside a new cell
# whose own net was not touched. The wire of that net is then removed and the
# route repeated. Each attempt can name another pin: run r5's post-route stage
# met one on each of its first three attempts, all on reset pins of lane 3.
# A stopped route leaves its markers in the router, and every later route in the
# same session starts from them and cannot clear them: run r5's post-route held
# at 1,300 markers and run r7's ECO at 771 that way, while a new session on a
# copy of r7's ECO input routed clean in six iterations. A step that sets
# route_retry_db therefore writes the freed database there and exits with code
# 75, and flow/route_step.sh starts the step again in a new session, which reads
# that database. Detailed routing, which has no such step, repeats in its session.
set route_retry_exit 75
proc route_in_detail {args} {
    for {set attempt 1} {$attempt <= 10} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$args} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
        if {[llength $pins] == 0} {
            error $message
        }
        foreach {line pin} $pins {
            set iterm [[ord::get_db_block] findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "flow: $pin has no access point and no net to free"
            }
            set wire [[$iterm getNet] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        if {[info exists ::route_retry_db]} {
            write_db $::route_retry_db
            puts "flow: freed the nets of [expr {[llength $pins] / 2}] pins without access point, wrote $::route_retry_db, routing again in a new session"
            exit $::route_retry_exit
        }
        puts "flow: freed the nets of [expr {[llength $pins] / 2}] pins without access point, routing again"
    }
    error "flow: pins still have no access point after ten routes"
}

# Pick the input of a route step
# The first attempt reads the step's own input, a later one the database that
# the attempt before it wrote when the router stopped (flow/route_step.sh).
proc route_step_input {input retry} {
    set ::route_retry_db $retry
    set attempt 1
    if {[info exists ::env(FLOW_ROUTE_ATTEMPT)]} {
        set attempt $::env(FLOW_ROUTE_ATTEMPT)
    }
    if {$attempt == 1} {
        file delete $retry
        return $input
    }
    if {![file readable $retry]} {
        error "flow: route attempt $attempt has no database from the attempt before, $retry"
    }
    puts "flow: route attempt $attempt reads $retry"
    return $retry
}

# Repair antennas on the rerouted nets
# Every placed cell is LOCKED while the diodes are legalized, so that only the
# diodes move. The router joins a diode to its net on whatever layer is free,
# so a diode can miss the piece that breaks the rule: on run r7, net514 kept
# 98 um of met1 at a D pin whose five diodes reached it only through met2. A net
# that still fails after its diode round gets no further diode, unless it fails
# only on a layer with no routing layer two above (below). Its guides on
# the failing layer that run longer than three gcells move two layers up, their
# end gcells keep the old layer and the via layer between, and its wire is
# removed so that it is routed again from these guides.
proc repair_antenna_rounds {name rounds} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set report $::stage_dir/${name}_antennas.rpt
    set top_level [[$tech findLayer met4] getRoutingLevel]
    set grid [[$block getGCellGrid] getGridX]
    set gcell [expr {[lindex $grid 2] - [lindex $grid 1]}]
    set previous {}
    for {set round 1} {$round <= $rounds} {incr round} {
        set count [check_antennas -report_file $report]
        if {$count == 0} {
            break
        }
        puts "flow: $name antenna repair round $round"

        # List the failing layers of each net
        set failing [dict create]
        set file [open $report]
        while {[gets $file line] >= 0} {
            if {[regexp {^Net: (\S+)} $line -> net_name]} {
                continue
            }
            if {[regexp {Layer: (\S+)} $line -> layer_name]} {
                continue
            }
            if {[string match *(VIOLATED)* $line] && ![dict exists $failing $net_name $layer_name]} {
                dict set failing $net_name $layer_name 1
            }
        }
        close $file
        if {[dict size $failing] == 0} {
            error "flow: check_antennas found $count violations, but $report names no failing layer"
        }
        set stuck {}
        foreach net_name [dict keys $failing] {
            if {$net_name in $previous} {
                lappend stuck $net_name
            }
        }
        set previous [dict keys $failing]

        # Find the stuck nets that no lift can repair
        # A guide is lifted two layers, so that it keeps its direction; a net that
        # fails only on met3 has no routing layer two above (met5 carries the
        # grid). Run rel3's ECO ended its antenna rounds with two such nets
        # (net15767 and net15778, on met3) and sign-off failed on them. Such a
        # net gets another diode round instead; repair_antennas places the diode
        # beside the failing gate pin. Whether the router joins it below met3 is
        # not checked here; sign-off's antenna check decides.
        set unliftable {}
        foreach net_name $stuck {
            set liftable 0
            foreach layer_name [dict keys [dict get $failing $net_name]] {
                set layer [$tech findLayer $layer_name]
                if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] + 2 <= $top_level} {
                    set liftable 1
                }
            }
            if {!$liftable} {
                lappend unliftable $net_name
            }
        }

        # Place diodes for the nets that fail for the first time or cannot be lifted
        set route_options {}
        if {[dict size $failing] > [llength $stuck] || [llength $unliftable] > 0} {
            if {[llength $unliftable] > 0} {
                puts "flow: [llength $unliftable] stuck nets fail only where no lift reaches, another diode round: $unliftable"
            }
            set locked {}
            foreach inst [$block getInsts] {
                if {[$inst getPlacementStatus] eq "PLACED"} {
                    $inst setPlacementStatus LOCKED
                    lappend locked $inst
                }
            }
            repair_antennas -ratio_margin 10
            foreach inst $locked {
                $inst setPlacementStatus PLACED
            }
        } else {
            # Keep the pin access of the last route
            # No cell was added, and a new pin access analysis of the whole block
            # takes 35 to 45 CPU minutes.
            set route_options -no_pin_access
        }

        # Lift the long guides of the nets that a diode did not repair
        set rerouted 0
        foreach net_name $stuck {
            set net [$block findNet $net_name]
            set lifted 0
            foreach layer_name [dict keys [dict get $failing $net_name]] {
                set layer [$tech findLayer $layer_name]
                if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] + 2 > $top_level} {
                    puts "flow: $net_name fails on $layer_name, which has no routing layer two above"
                    continue
                }
                set middle [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
                set upper [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 2}]]
                set moved 0
                foreach guide [$net getGuides] {
                    set box [$guide getBox]
                    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
                    if {[$guide getLayer] ne $layer || max($x2 - $x1, $y2 - $y1) <= 3 * $gcell} {
                        continue
                    }
                    odb::dbGuide_create $net $upper $upper [odb::new_Rect $x1 $y1 $x2 $y2] 0
                    if {$x2 - $x1 > $y2 - $y1} {
                        set ends [list [list $x1 $y1 [expr {$x1 + $gcell}] $y2] [list [expr {$x2 - $gcell}] $y1 $x2 $y2]]
                    } else {
                        set ends [list [list $x1 $y1 $x2 [expr {$y1 + $gcell}]] [list $x1 [expr {$y2 - $gcell}] $x2 $y2]]
                    }
                    foreach end $ends {
                        odb::dbGuide_create $net $layer $middle [odb::new_Rect {*}$end] 0
                        odb::dbGuide_create $net $middle $upper [odb::new_Rect {*}$end] 0
                    }
                    odb::dbGuide_destroy $guide
                    incr moved
                }
                puts "flow: lifted $moved guides of $net_name from $layer_name to [$upper getName]"
                incr lifted $moved
            }
            # Remove the wire unless the diode round already did
            # Run rel1 crashed in dbWire::destroy on a net that the same round's
            # repair_antennas had left without a wire.
            if {$lifted > 0} {
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                }
                incr rerouted
            }
        }
        if {$route_options ne {} && $rerouted == 0} {
            puts "flow: no diode placed and no guide lifted, the antenna rounds end"
            break
        }
        route_in_detail -output_drc $::stage_dir/${name}_drc.rpt -droute_end_iter 64 -verbose 1 {*}$route_options
    }
    check_antennas -report_file $report
    check_router_violations $::stage_dir/${name}_drc.rpt
    if {![design_is_routed]} {
        error "flow: unrouted nets remain after the $name route"
    }
}

# Route the changed nets in detail, then repair antennas
# The router reads the guides that the incremental global route stored, and
# takes its layers from set_routing_layers.
proc route_changed_nets {name} {
    set_routing_layers -signal met1-met4 -clock met2-met4

    # Free the wires of the nets with a non-default rule
    # The router reads a stored wire at the layer's default width, without its
    # rule, and reroutes it with opens (clock_trunk_1 and clock_trunk_2 on the
    # ECO). Freed, these nets are routed from their guides under the rule, and
    # later routes in the same session keep them.
    set freed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
            continue
        }
        if {[llength [$net getGuides]] == 0} {
            error "flow: [$net getName] has a non-default rule and no route guides"
        }
        odb::dbWire_destroy [$net getWire]
        incr freed
    }
    puts "flow: freed the wires of $freed nets with a non-default rule"

    route_in_detail -output_drc $::stage_dir/${name}_drc.rpt -output_maze $::stage_dir/${name}_maze.log \
        -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1

    # Route every net again from its guides if the changed nets did not converge
    if {[router_violations $::stage_dir/${name}_drc.rpt] > 0} {
        set freed 0
        foreach net [[ord::get_db_block] getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr freed
            }
        }
        puts "flow: the route of the changed nets left violations, routing all $freed nets again"
        route_in_detail -output_drc $::stage_dir/${name}_drc.rpt -output_maze $::stage_dir/${name}_maze.log \
            -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1
    }
    repair_antenna_rounds $name 3
}

proc save_stage {name} {
    write_db $::stage_dir/$name.odb
    puts "flow: wrote $::stage_dir/$name.odb"
}

# Fill, connect and name the cells as finish does
proc fill_and_rename {} {
    place_fill
    check_placement -verbose
    global_connect
    rename_cells_named_as_nets
}

# Rename the cells that share a name with a net
# Verilog allows no cell with the name of a net in the same module. A parasitic
# node net:node of such a net also reads as a pin of the cell, so read_spef drops
# the net's inner nodes (STA-1652).
proc rename_cells_named_as_nets {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$block findNet $name] eq "NULL"} {
            continue
        }
        set new_name ${name}_cell
        if {[$block findInst $new_name] ne "NULL" || [$block findNet $new_name] ne "NULL"} {
            error "flow: cannot rename $name, $new_name is taken"
        }
        $inst rename $new_name
        incr renamed
    }
    puts "flow: renamed $renamed cells that shared a name with a net"
    return $renamed
}

# Settle a routed repair on its own routes
# A repair step times the nets that it changes on placement estimates, and the
# router can take such a net far from its Steiner tree: in run rel1, post-route
# repair put the buf_16 wire15616 in front of a 1.5 mm net that still carried 44
# antenna diodes along its old route (1.628 ns at sign-off), and the ECO's
# repeater route_repeater_16 drove 584 fF through 5 kOhm on a net whose pins span
# 567 um (2.72 ns at sign-off). Neither stage timed its routed result. This step
# extracts the routed database with the kit's rules, so that every net is timed
# on its own route, and repairs what misses there: long routes are repeated along
# their wires, the rest goes to repair_design, then setup and hold repair.
# It returns 10 after it wrote name_settle.odb with changes, for one more route,
# and 0 when the routed result meets its constraints on that extraction or needs
# no change, so that the routed database stands.
proc settle_routed {name odb sdc corners setup_margin hold_margin slew_margin setup_args} {
    set spef_files [extract_corner_spefs $odb ${name}_settle $corners]
    load_routed $odb $sdc $corners $spef_files
    report_repair_timing settle_before $corners

    # A routed result that meets its constraints on its own extraction stands
    # The repair below aims at the setup margin, so it changes cells even where
    # setup is met, and the route of those changes is timed only by the next
    # round. On run rel6's base the second round went from -0.102 to +0.024 ns,
    # and its last route read -0.091 ns at sign-off (runs/rel6.rst).
    set met [expr {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}]
    foreach corner $corners {
        if {[sta::worst_slack -max -scene $corner] < 0 || [sta::worst_slack -min -scene $corner] < 0} {
            set met 0
        }
    }
    if {$met} {
        puts "flow: the routed result of $name meets its constraints on its own extraction"
        return 0
    }

    remove_fill
    set padded [pad_tie_cells]
    set placed [record_placement]
    set pins_before [net_pins]
    set frozen [freeze_clock_and_flops]
    start_incremental_route
    est::set_parasitics_src placement

    set detours [find_detours $::stage_dir/${name}_settle_detours.rpt 100 3]
    repeat_long_routes 1000 sky130_fd_sc_hd__buf_12 $::stage_dir/${name}_settle_slew.rpt 0 $detours
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin

    # Repeat the nets that repair_design leaves over their limit
    # repair_design plans on a Steiner tree and leaves a routed net alone when
    # that tree meets the limit though the route does not. On run rel2's base it
    # left g_lane[2].u_lane/u_solve/_00156_ (an o21ai_4, the largest size, with 8
    # antenna diodes) at 1.52 ns against 1.5 ns. Each net still over its limit on
    # its own route gets a repeater where half of its routed wire lies behind.
    repeat_long_routes 1000 sky130_fd_sc_hd__buf_12 $::stage_dir/${name}_settle_slew_left.rpt 0.5 $detours
    buffer_register_outputs 200 sky130_fd_sc_hd__buf_12
    # Repair setup, and again without rebuffering if a net's global route is broken
    # On run rel6's post-route settle, repair_timing stopped with RSZ-0074 on a net whose
    # incremental global route reached one of its two pins (g_lane[3].u_lane/_00580_).
    # The second pass keeps the moves of the first and leaves out only the moves that
    # build buffer trees on global routes.
    set setup_options [list -setup -setup_margin $setup_margin -skip_buffer_removal -repair_tns 20 -max_passes 200 \
        -max_buffer_percent 1 {*}$setup_args]
    if {[catch {repair_timing {*}$setup_options} message]} {
        if {![string match "*RSZ-0074*" $message]} {
            error $message
        }
        puts "flow: setup repair stopped on a broken global route (RSZ-0074), repeated without rebuffering"
        repair_timing {*}$setup_options -skip_buffering
    }
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1
    set mended [mend_hold_endpoints $corners $hold_margin]
    puts "flow: $mended delay cells added after hold repair"

    set changes [placement_changes $placed]
    set changed 0
    foreach change {added resized moved removed} {
        incr changed [llength [dict get $changes $change]]
    }
    # Swapped pins change connections but no cell
    # On run rel7's post-route settle round 4, repair_timing took setup from
    # -0.053 to +0.050 ns by swapping the pins of two cells alone; counting cells
    # only, the round found no change and left the route at -0.053 ns.
    set connections [changed_nets $pins_before]
    puts "flow: [llength $connections] nets changed their pins"
    incr changed [llength $connections]
    if {$changed == 0 && [llength $detours] == 0} {
        puts "flow: the routed result of $name needs no change on its own extraction"
        return 0
    }
    legalize_changed $placed $frozen
    unpad_tie_cells $padded
    check_frozen $placed $frozen
    end_incremental_route $pins_before $::stage_dir/${name}_settle_congestion.rpt
    reroute_detours $detours
    report_repair_timing settle_after $corners
    thaw_clock
    write_db $::stage_dir/${name}_settle.odb
    puts "flow: wrote $::stage_dir/${name}_settle.odb, routing $name once more"
    return 10
}

# Pick the database that a route step starts from
# FLOW_ROUTE_INPUT=settle takes the settle step's database (flow/route_settle.sh).
proc route_first_input {name input} {
    if {[info exists ::env(FLOW_ROUTE_INPUT)] && $::env(FLOW_ROUTE_INPUT) eq "settle"} {
        return $::stage_dir/${name}_settle.odb
    }
    return $input
}
