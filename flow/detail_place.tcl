# Detailed placement
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report_units.tcl
load_stage repair

# Legalize
# conb_1 and and2_0 beside some cells break npc.2, so each gets a site of padding
# on each side. Every abutting pair of the kit's masters in use whose nitride
# poly cuts end under 0.27 um apart holds one of the two (scripts/npc_pairs.py).
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

report_stage_timing detail_place
report_unit_paths 2000
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 3

# Save a picture of the placement
save_image -resolution 2 -display_option {Nets/* false} $stage_dir/detail_place.png

save_stage detail_place
