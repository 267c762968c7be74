# TOA engine scan shift constraints

source /opt/signoff/sdc.tcl

# Clocks
# The tester shifts every chain at 25 MHz on both clock ports.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Shift mode: every scan flop takes its scan input, every clock gate is open and both
# reset synchronizers are bypassed.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Port electrical environment
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.5 [current_design]

# On-chip variation
# The SRAM has a typical view only, so its own delays take a wider derate.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Core clock ports
# With the synchronizer bypassed, rst_n reaches the core flops directly and the tester
# drives it as a clocked input.
set core_clock [at_mean_arrival clk]
set core_inputs [get_ports {rst_n desc_valid desc_data* win_valid win_header win_data* res_ready}]
set core_outputs [get_ports {desc_ready win_ready res_valid res_data*}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 18.0 [concat $core_inputs $core_scan_inputs]
set_input_delay {*}$core_clock -min 0.0 [concat $core_inputs $core_scan_inputs]
set_output_delay {*}$core_clock -max 18.0 [concat $core_outputs $core_scan_outputs]
set_output_delay {*}$core_clock -min 0.0 [concat $core_outputs $core_scan_outputs]

# Ring clock ports
set ring_clock [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data* scan_in[8]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data* scan_out[8]}]
set_input_delay {*}$ring_clock -max 18.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 18.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# Crossings between clk and ring_clk
# The functional crossings stay in the netlist, and the shift clocks come from separate
# ports with no fixed phase. Bound them as in functional mode and drop their hold check.
set_max_delay -ignore_clock_latency 12.195 -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 12.195 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
