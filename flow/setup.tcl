# Stage setup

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

# Fix the thread count so that runs repeat exactly
set thread_count 8
if {[info exists ::env(FLOW_THREADS)]} {
    set thread_count $::env(FLOW_THREADS)
}
set_thread_count $thread_count

# Read the slow corner, and the fast one for stages that repair hold
# A stage sets flow_corners to {ss ff} before sourcing this file. The SRAM has
# only a typical view, which serves both corners.
if {![info exists ::flow_corners]} {
    set ::flow_corners {ss}
}
set corner_libraries [dict create \
    ss $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    ff $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib]
if {[llength $::flow_corners] == 1} {
    read_liberty [dict get $corner_libraries $::flow_corners]
    read_liberty $build_dir/sram/${sram_master}_TT_1p8V_25C.lib
} else {
    define_corners {*}$::flow_corners
    foreach corner $::flow_corners {
        read_liberty -corner $corner [dict get $corner_libraries $corner]
        read_liberty -corner $corner $build_dir/sram/${sram_master}_TT_1p8V_25C.lib
    }
}

proc stage_sdc {} {
    if {![info exists ::env(FLOW_SDC)] || ![file readable $::env(FLOW_SDC)]} {
        error "flow: FLOW_SDC is not set or not readable"
    }
    return $::env(FLOW_SDC)
}

# Load the previous stage's database with constraints and wire RC
proc load_stage {name} {
    set path $::stage_dir/$name.odb
    if {![file readable $path]} {
        error "flow: $path is missing, run the stage before"
    }
    read_db $path
    read_sdc [stage_sdc]

    # Keep repair off the platform's excluded cells
    # Probe cells carry metal on every layer and the lpflow cells serve power domains.
    set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]
    source $::flow_dir/wire_rc.tcl
}

proc save_stage {name} {
    write_db $::stage_dir/$name.odb
    puts "flow: wrote $::stage_dir/$name.odb"
}

proc sram_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::sram_master} {
            lappend found $inst
        }
    }
    if {[llength $found] != 7} {
        error "flow: expected 7 instances of $::sram_master, found [llength $found]"
    }
    return $found
}

proc report_stage_timing {name} {
    estimate_parasitics -placement
    puts "flow: $name timing at ss"
    report_worst_slack -max
    report_tns
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Fail on unconstrained endpoints, unclocked registers and loops
proc check_constraints {} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
    set findings [string trim [sta::redirect_string_end]]
    if {$findings ne ""} {
        puts $findings
        error "flow: the constraints leave paths unchecked"
    }
    puts "flow: every endpoint is constrained"
}
