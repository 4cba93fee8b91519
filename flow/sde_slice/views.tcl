# Slice timing view for the top

source [file join [file dirname [info script]] setup.tcl]
file mkdir $results/views
read_libraries
read_db $results/3_place.odb

# The view leaves the input drivers out, because a driver would be counted into every arc.
set timing_view 1
read_constraints

# The placed slice has no clock tree yet, and an ideal clock net would give the view a clock
# pin of over 1 pF. A provisional tree is built here and not saved, so that the top sees a
# plausible clock load and latency until the views are written from the routed slice.
set_wire_rc -clock -layer M5
clock_tree_synthesis
set_propagated_clock [all_clocks]
set clock_tree_built 1
read_constraints
estimate_parasitics -placement

set corner $::env(VIEW_CORNER)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $results/views/$::env(DESIGN_NAME)_$corner.lib
