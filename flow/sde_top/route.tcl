# Top detailed route

source [file join [file dirname [info script]] setup.tcl]

load_corners 5_1_global
read_tree_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# detailed route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# repair on the routed layout with the level's own tool, where it has one
set hook [file join tools $::env(DESIGN_NAME)_route.tcl]
if {[file exists $hook]} {
  source $hook
}
save_stage 5_route
