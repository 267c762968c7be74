# Trial global route
source [file join [file dirname [info script]] setup.tcl]
load_stage cts_trial
set ::clock_tree_built 1
read_sdc [stage_sdc]

# Route signals on met1 to met4
# Reduced capacity on the lower layers leaves room for pin access in detailed
# routing; with these figures a flat block with six SRAMs routed globally.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -congestion_iterations 30 -congestion_report_file $stage_dir/groute_trial_congestion.rpt -allow_congestion -verbose

# Report timing on global-route parasitics
estimate_parasitics -global_routing
puts "flow: groute_trial timing at ss"
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Save a picture of the congestion
save_image -resolution 2 -display_option {Nets/* false} -display_option {{Heat Maps/Routing Congestion} true} \
    $stage_dir/groute_trial_congestion.png

save_stage groute_trial
