# Global placement
source [file join [file dirname [info script]] setup.tcl]
load_stage scan_replace

# Place for timing at a moderate density
# Cells cover a tenth of the free core, so a target density of 0.5 keeps each
# unit compact; routability-driven inflation overfilled the channels at this size.
global_placement -timing_driven -density 0.5

check_constraints
report_stage_timing global_place
save_stage global_place
