# Detailed placement
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report_units.tcl
load_stage repair

# Legalize
# conb_1 beside some cells breaks npc.2, so it gets a site of padding each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

report_stage_timing detail_place
report_unit_paths 2000
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 3

# Save a picture of the placement
save_image -resolution 2 -display_option {Nets/* false} $stage_dir/detail_place.png

save_stage detail_place
