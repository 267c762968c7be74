# Global placement
source [file join [file dirname [info script]] setup.tcl]
load_stage scan_replace

# Place for wire length at a moderate density
# A target density of 0.5 keeps each unit compact; routability-driven inflation
# overfilled the channels at this size. Timing-driven placement is left off,
# because its rebuffering of critical nets ran for more than 20 minutes at
# 170,000 cells; placement repair times the design instead.
global_placement -density 0.5

check_constraints
report_stage_timing global_place
save_stage global_place
