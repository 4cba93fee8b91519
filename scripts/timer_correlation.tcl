# Slack of the layout's timer against sign-off's

set_thread_count $::env(NUM_CORES)

# Take the layout tool's timer settings, or the timer's defaults where none
# are named.
if {$::env(CORR_TIMER) ne ""} {
  source $::env(CORR_TIMER)
}
set corner $::env(CORR_CORNER)
set count $::env(CORR_COUNT)
puts "correlation: $::env(DESIGN_NAME) in func mode at $corner, parasitics $::env(CORR_SPEF), timer settings [expr {$::env(CORR_TIMER) eq "" ? "the defaults" : $::env(CORR_TIMER)}]"

# one corner in the session, as sign-off times it
foreach lib $::env(CORR_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CORR_DB)
read_spef $::env(CORR_SPEF)

# Read the constraints behind the built tree, and the parasitics again, because
# the budget reference asks for arrivals before the port loads are set.
set ::env(SIGNOFF_MODE) func
set ::SIGNOFF_MODE func
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(CORR_SPEF)

# sign-off's worst ends of the corner's check
if {$corner eq "SS"} {
  set delay max
  set checks {setup {output setup} {latch setup} recovery}
} else {
  set delay min
  set checks {hold {output hold} removal}
}
if {![file exists $::env(CORR_TABLE)]} {
  puts "correlation: error: $::env(CORR_TABLE) is missing"
  exit 1
}
set worst [dict create]
set file [open $::env(CORR_TABLE)]
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $delay || [lindex $fields 2] ni $checks} continue
  set slack [expr {1000 * [lindex $fields 4]}]
  set end [lindex $fields 5]
  if {![dict exists $worst $end] || $slack < [dict get $worst $end]} {
    dict set worst $end $slack
  }
}
close $file
if {[dict size $worst] < $count} {
  puts "correlation: error: $::env(CORR_TABLE) has [dict size $worst] ends, fewer than $count"
  exit 1
}
set signoff_ends [lrange [lsort -real -stride 2 -index 1 $worst] 0 [expr {2 * $count - 1}]]

# the timer's own worst ends
set own_ends {}
foreach path [lrange [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack] 0 $count-1] {
  lappend own_ends [get_full_name [get_property $path endpoint]]
}

# Ends that another session found worst, where a file names them
set extra_ends {}
if {[info exists ::env(CORR_EXTRA_ENDS)] && $::env(CORR_EXTRA_ENDS) ne ""} {
  set file [open $::env(CORR_EXTRA_ENDS)]
  set extra_ends [split [string trim [read $file]] \n]
  close $file
}

# Time each end of the lists and write it with sign-off's slack.
set output [open $::env(CORR_OUTPUT) w]
puts $output "# level corner list end layout_ps signoff_ps"
foreach {list ends} [list signoff [dict keys $signoff_ends] layout $own_ends extra $extra_ends] {
  foreach end $ends {
    set pins [get_pins -quiet $end]
    if {![llength $pins]} {
      set pins [get_ports -quiet $end]
    }
    if {![llength $pins]} {
      puts "correlation: error: no pin or port $end"
      exit 1
    }
    set path [find_timing_paths -path_delay $delay -to $pins -group_path_count 1]
    if {![llength $path]} {
      puts "correlation: error: no $delay path to $end"
      exit 1
    }
    set signoff_slack none
    if {[dict exists $worst $end]} {
      set signoff_slack [format %.2f [dict get $worst $end]]
    }
    puts $output [format "%s\t%s\t%s\t%s\t%.2f\t%s" $::env(DESIGN_NAME) $corner $list $end [get_property [lindex $path 0] slack] $signoff_slack]
  }
}
close $output
puts "correlation: wrote $::env(CORR_OUTPUT)"
