# Slice timing view for the top

source [file join [file dirname [info script]] setup.tcl]
file mkdir $results/views
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
read_libraries
read_db $results/$stage.odb

# time each gate input on its own, as sign-off does
source tools/timer.tcl

# The view is written in functional mode, so that rst_n reaches only the reset synchroniser
# and not every flop through the test bypass. It leaves the input drivers out, because a
# driver would be counted into every arc.
set timing_view 1
set SIGNOFF_MODE func
read_constraints

# A placed slice has no clock tree yet, and an ideal clock net would give the view a clock
# pin of over 1 pF. Build a provisional tree that is not saved, so that the top sees a
# plausible clock load and latency until the later stages exist.
if {![has_clock_tree]} {
  puts "views: $stage has no clock tree, building a provisional one"
  set_wire_rc -clock -layer M5
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer
}
set clock_tree_built 1
read_constraints

# load the parasitics of the stage
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} elseif {[is_routed]} {
  read_spef $results/$stage.spef
} else {
  estimate_parasitics -placement
}

# report the reset and clock, and write the view
report_checks -path_delay max -from [get_ports rst_n] -format end > $reports/view_${corner}_reset.rpt
report_clock_skew > $reports/view_${corner}_clock.rpt
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $results/views/$::env(DESIGN_NAME)_$corner.lib
puts "views: wrote $results/views/$::env(DESIGN_NAME)_$corner.lib from $stage"
