# Top timing view for chip integration

source [file join [file dirname [info script]] setup.tcl]
file mkdir $results/views
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
read_libraries
read_db $results/$stage.odb

# time each gate input on its own, as sign-off does
source tools/timer.tcl

# Read this corner's parasitics ahead of the constraints, so that the port
# budgets count from the extracted tree, and again after them, so that the
# output loads that the constraints set are timed with the wires.
read_spef $::env(VIEW_SPEF)

# Read the functional constraints behind the built tree. The SDC here has no
# driving cells, because the model would count a driver into every arc.
read_tree_constraints
read_spef $::env(VIEW_SPEF)

# report the clocks, and write the view
report_clock_arrivals ${stage}_$corner
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/view_${corner}_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports/view_${corner}_paths.rpt
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $results/views/$::env(DESIGN_NAME)_$corner.lib
puts "views: wrote $results/views/$::env(DESIGN_NAME)_$corner.lib from $stage"
