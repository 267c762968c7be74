# Detailed routing
source [file join [file dirname [info script]] setup.tcl]
load_stage groute
set ::clock_tree_built 1
read_sdc [stage_sdc]
set_propagated_clock [all_clocks]

# Keep to the global routing's layers
# The router takes its layers from set_routing_layers only; its own layer options are refused (DRT-0509).
# The guides of global routing are stored in the database.
set_routing_layers -signal met1-met4 -clock met1-met4

# Route with the kit's rules
# Router violations are written every five iterations so that a run that does
# not converge can be judged before it ends.
detailed_route -output_drc $stage_dir/droute_drc.rpt -output_maze $stage_dir/droute_maze.log \
    -droute_end_iter 64 \
    -drc_report_iter_step 5 -verbose 1

# Repair antennas left by detailed routing
# Global routing has already placed diodes, so these rounds are a guard. They
# are the post-route stage's rounds: a diode for each net that fails, and the
# long guides of a net that still fails after its diode moved two layers up.
# The detailed placer places the diodes, and conb_1 and and2_0 keep their
# padding against npc.2.
source $flow_dir/routed_repair.tcl
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
repair_antenna_rounds droute 3

save_stage droute
