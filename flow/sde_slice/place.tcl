# Slice placement

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_pdn
set_routing_layers -signal $signal_layers -clock $clock_layers

# pins from a first placement
global_placement -skip_io -density $place_density
place_slice_pins

# global placement
global_placement -timing_driven -density $place_density
report_placed_timing 3_1_global
save_stage 3_1_global

# scan chains by location
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
save_stage 3_2_stitch

# slew, load and fanout repair
estimate_parasitics -placement
repair_design
buffer_bare_inputs $port_buffer {scan_en test_mode}
save_stage 3_3_repair

# legal placement
detailed_placement
improve_placement
check_placement -verbose
report_placed_timing 3_place
report_design_area
save_stage 3_place
write_verilog $results/3_place.v

# Estimate the congestion of the placed slice by a global route that is not saved.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $reports/3_place_congestion.rpt -allow_congestion
