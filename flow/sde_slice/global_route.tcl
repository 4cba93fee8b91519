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

# Repair setup on the global routes with a margin, because flat timing of the
# top reads some multiplier paths 18 to 33 ps slower than the slice alone.
repair_timing -setup -setup_margin $grt_setup_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
report_stage_timing 5_1_repair
report_design_area
save_stage 5_1_grt
