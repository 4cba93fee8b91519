# Top global route

source [file join [file dirname [info script]] setup.tcl]

load_corners 4_cts
read_tree_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Drive the slices' test_mode pins from a strong buffer. The layout's runs hold
# test_mode constant, so that no repair sees its slew, and each slice pin takes
# 11 fF: one BUFx2 left two slice pins at 307 ps against their 304 ps limit.
# The drivers are kept from the repairs that follow, because the design repair
# on the global routes sized one of them back to a BUFx2 once it had split the
# net, and sign-off then read 304 ps at two slice pins.
set block [ord::get_db_block]
set test_mode_drivers {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $slice_master" *] -filter "name == test_mode"] {
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  if {[string match BUFx* [get_property $driver ref_name]]} {
    lappend test_mode_drivers [get_full_name $driver]
  }
}
foreach driver [lsort -unique $test_mode_drivers] {
  replace_cell $driver $test_mode_buffer
  [$block findInst $driver] setDoNotTouch 1
}
detailed_placement

# global route
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $reports/5_1_congestion.rpt -congestion_iterations 100
estimate_parasitics -global_routing
report_stage_timing 5_1_global

# Repair on the global routes, and route again what legalizing moved. Hold
# gets no margin here, because the routed layout is repaired once more, and
# only ends that miss are padded.
repair_design
repair_timing -setup
repair_hold $global_route_hold_margin $hold_repair_options
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
report_clock_arrivals 5_1_repair
report_stage_timing 5_1_repair
report_design_area
save_stage 5_1_global
