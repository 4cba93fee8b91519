# Slice detailed route

source [file join [file dirname [info script]] setup.tcl]
set clock_tree_built 1
load_corners 5_1_grt
set_routing_layers -signal $signal_layers -clock $clock_layers

# route within the signal layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/5_2_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# The database is written before extraction, which drops the router's patches.
save_stage 5_2_route

# extract and time the routed slice
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_2_route.spef
read_spef $results/5_2_route.spef
report_clock_arrivals 5_2_route
report_stage_timing 5_2_route
