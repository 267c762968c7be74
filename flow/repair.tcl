# Placement repair
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report_units.tcl
load_stage scan_stitch
check_constraints
estimate_parasitics -placement

# Buffer the ports
# Left to itself the command picks a delay buffer (clkdlybuf4s15), which costs
# the port budgets about a nanosecond.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# Repair slew, capacitance and fanout at ss
# The margins leave room for the ECO's tighter transition limit.
repair_design -slew_margin 20 -cap_margin 20

# Repair setup at ss
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 20 -max_passes 10

report_stage_timing repair
report_unit_paths 2000
save_stage repair
