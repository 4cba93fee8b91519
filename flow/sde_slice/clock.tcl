# Slice clock tree

source [file join [file dirname [info script]] setup.tcl]
load_corners 3_place
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform prices clock wires at 51 ohm/um, while the trunks will run on M5 at 19.
set_wire_rc -clock -layer M5

# collect the tool's own tree options
set tree_options {}
set hook [file join tools $::env(DESIGN_NAME)_cts.tcl]
if {[file exists $hook]} {
  source $hook
}

# build the tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_arrivals 4_1_tree
report_clock_skew

# scan chains by clock leaf
source [file join [file dirname [info script]] .. common scan_leaf_stitch.tcl]

# Port budgets count from the registers' mean clock arrival, so the constraints are read
# again once the tree exists.
set clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_stage_timing 4_1_tree

# repair setup at the slow corner
repair_timing -setup -setup_margin $cts_setup_margin
report_stage_timing 4_2_setup

# repair hold at the fast corner, memory inputs included
repair_timing -hold -hold_margin $cts_hold_margin -setup_margin $cts_setup_margin
report_stage_timing 4_3_hold

# legalize and save
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_arrivals 4_cts
report_stage_timing 4_cts
report_design_area
save_stage 4_cts
