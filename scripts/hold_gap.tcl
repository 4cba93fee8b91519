# Hold slack of the layout's own timer against sign-off's

set_thread_count $::env(NUM_CORES)

# timer settings of the layout tool
if {[file exists tools/timer.tcl]} {
  source tools/timer.tcl
}
source flow/$::env(DESIGN_NAME)/setup.tcl
set stage $::env(GAP_STAGE)
puts "hold-gap: $::env(DESIGN_NAME) at $stage, the flow's extraction, both corners in one session"

# the stage as the routed repair sees it
load_corners $stage
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $results/$stage.spef
}

# Compare the ends that sign-off found worst at each corner.
set output [open $::env(GAP_REPORT) w]
set count $::env(GAP_COUNT)
foreach {corner table} [list slow $::env(GAP_SLOW_TABLE) fast $::env(GAP_FAST_TABLE)] {
  if {![file exists $table]} {
    puts "hold-gap: error: $table is missing"
    exit 1
  }
  set rows {}
  set file [open $table]
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "slack" && [lindex $fields 2] eq "hold"} {
      lappend rows [list [expr {1000 * [lindex $fields 4]}] [lindex $fields 5]]
    }
  }
  close $file
  if {[llength $rows] < $count} {
    puts "hold-gap: error: $table has [llength $rows] hold ends, fewer than $count"
    exit 1
  }
  set gaps {}
  foreach row [lrange [lsort -real -index 0 $rows] 0 $count-1] {
    lassign $row signoff_slack endpoint
    set pins [get_pins -quiet $endpoint]
    if {![llength $pins]} {
      set pins [get_ports -quiet $endpoint]
    }
    set path [find_timing_paths -path_delay min -corner $corner -to $pins -group_path_count 1]
    if {![llength $path]} {
      puts "hold-gap: error: no hold path to $endpoint at $corner"
      exit 1
    }
    set flow_slack [get_property $path slack]
    lappend gaps [expr {$flow_slack - $signoff_slack}]
    puts $output [format "%s %.2f %.2f %+.2f %s" $corner $flow_slack $signoff_slack [expr {$flow_slack - $signoff_slack}] $endpoint]
  }
  set gaps [lsort -real $gaps]
  set median [lindex $gaps [expr {[llength $gaps] / 2}]]
  puts [format "hold-gap: %s, the %d worst ends of sign-off: the flow reads them %.1f to %.1f ps better, median %.1f ps" \
    $corner $count [lindex $gaps 0] [lindex $gaps end] $median]
}
close $output
