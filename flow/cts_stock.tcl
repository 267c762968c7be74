# Stock clock tree with post-tree repair
set flow_corners {ss ff}
source [file join [file dirname [info script]] setup.tcl]
load_stage detail_place

# Build the stock tree
# This stands in for the designed trunk in a first routed pass: the tree builder
# drives every sink from the clock port, SRAM clock pins included.
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable -balance_levels -repair_clock_nets
detailed_placement

# Time with the built tree
# Reading the SDC again moves the port budgets to the tree's mean arrival.
set ::clock_tree_built 1
read_sdc [stage_sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
puts "flow: cts timing before repair"
report_worst_slack -max
report_worst_slack -min

# Repair after the tree at both corners
# The hold margin leaves room for the later revision's 60 ps of hold uncertainty.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.02 -repair_tns 20 -max_passes 10
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 6
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "flow: cts timing at ss and ff"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage cts
