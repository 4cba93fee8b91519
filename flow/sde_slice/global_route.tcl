# Slice global route

source [file join [file dirname [info script]] setup.tcl]
set clock_tree_built 1
load_corners 4_cts
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# route with a quarter of each layer held back
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $reports/5_1_grt_congestion.rpt
estimate_parasitics -global_routing
report_clock_arrivals 5_1_grt
report_stage_timing 5_1_grt
save_stage 5_1_grt
