# Stage procedures

set_thread_count $::env(NUM_CORES)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set platform $::env(PLATFORM_DIR)

proc read_libraries {} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  set_dont_use $::env(DONT_USE_CELLS)
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::platform/setRC.tcl
}

proc load_stage {stage} {
  puts "stage: reading $stage"
  read_libraries
  read_db $::results/$stage.odb
  read_constraints
}

proc save_stage {stage} {
  puts "stage: writing $stage"
  write_db $::results/$stage.odb
  write_def $::results/$stage.def
}

# Write the worst paths and the slack figures of a placed stage, and print the summary.
proc report_placed_timing {stage} {
  estimate_parasitics -placement
  set file $::reports/${stage}_timing.rpt
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $file
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "timing %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, paths in %s" $stage $wns $tns $hold $file]
}
