# Flat timing of the top and its slices

set_thread_count $::env(NUM_CORES)

# timer settings of the layout tool
if {[file exists tools/timer.tcl]} {
  source tools/timer.tcl
}
set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
file mkdir [file dirname $report]
puts "flat: $mode mode at $corner, report in $report"

# libraries of the one corner of this session
foreach lib $::env(FLAT_LIB_FILES) {
  read_liberty $lib
}

# Link both levels' netlists, so that each slice is its own netlist and not
# its timing view.
puts "flat: reading $::env(FLAT_TOP_NETLIST) and $::env(FLAT_SLICE_NETLIST)"
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design sde_top
set slices [lsort [lmap cell [get_cells * -filter "ref_name == sde_slice"] {get_full_name $cell}]]
puts "flat: slices [join $slices {, }]"

# Read the top's parasitics once and the slice's once for each of its four
# placements.
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}
puts "flat: parasitics read"

# Count the port budgets from the registers that the top alone counts them
# from, because the mean over every register here would take in the slices'.
set reference_file [open $::env(FLAT_REFERENCE)]
set port_reference [dict create]
foreach line [split [string trim [read $reference_file]] \n] {
  dict set port_reference {*}$line
}
close $reference_file
puts "flat: port budgets count from [dict values $port_reference]"

# The top's constraints behind the built trees, with the slice's memories
# derated as their typical-only views are in the slice's own constraints.
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set slice_memories [get_lib_cells {*/fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $slice_memories
set_timing_derate -cell_delay -late 1.10 $slice_memories

# The check of this script tightens the core clock by the extra setup
# uncertainty given here, which must then fail.
if {[info exists ::env(FLAT_EXTRA_UNCERTAINTY)] && $::env(FLAT_EXTRA_UNCERTAINTY) > 0} {
  set uncertainty [expr {21 + $::env(FLAT_EXTRA_UNCERTAINTY)}]
  set_clock_uncertainty -setup $uncertainty [get_clocks clk]
  puts "flat: setup uncertainty of clk raised to $uncertainty ps"
}

# Place a pin in a slice, or at the top.
proc level_of {pin} {
  set name [get_full_name $pin]
  foreach slice $::slices {
    if {[string first "$slice/" $name] == 0} {
      return $slice
    }
  }
  return top
}

# Sort the failing ends into paths inside one slice, paths across a slice
# boundary and paths of the top alone. Every failing end fails this check.
# The search takes slack 0 in, which a latch that borrows time reports, so
# only ends below 0 count.
set output [open $report w]
set failures 0
set summary {}
foreach {delay check} {max setup min hold} {
  if {1} {
    puts "flat: $check at $corner"
    set counts [dict create across 0 inside 0 top 0]
    set worst [dict create across "" inside "" top ""]
    foreach path [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
      set from [level_of [get_property $path startpoint]]
      set to [level_of [get_property $path endpoint]]
      if {$from eq "top" && $to eq "top"} {
        set kind top
      } elseif {$from eq $to} {
        set kind inside
      } else {
        set kind across
      }
      set slack [get_property $path slack]
      if {$slack >= 0} continue
      dict incr counts $kind
      if {[dict get $worst $kind] eq "" || $slack < [dict get $worst $kind]} {
        dict set worst $kind $slack
      }
      incr failures
    }

    # the worst path through each slice boundary, met or not
    foreach slice $slices {
      set boundary [lmap pin [get_pins $slice/* -filter "direction != inout"] {get_full_name $pin}]
      set boundary [lsearch -all -inline -not -exact $boundary $slice/clk]
      set path [find_timing_paths -path_delay $delay -through [get_pins $boundary] -group_path_count 1 -sort_by_slack]
      set slack [expr {[llength $path] ? [format %.1f [get_property [lindex $path 0] slack]] : "none"}]
      dict set summary "$mode $corner $check $slice" $slack
      puts $output "=== $mode $check at $corner, worst path through the pins of $slice: $slack ps"
      report_checks -path_delay $delay -through [get_pins $boundary] -format full_clock_expanded -digits 1 > $report.path
      set path_file [open $report.path]
      puts $output [read $path_file]
      close $path_file
    }
    # the worst failing paths, wherever they lie
    if {[tcl::mathop::+ {*}[dict values $counts]] > 0} {
      puts $output "=== $mode $check at $corner, worst failing paths"
      report_checks -path_delay $delay -slack_max 0 -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded -digits 1 > $report.path
      set path_file [open $report.path]
      puts $output [read $path_file]
      close $path_file
    }
    dict for {kind count} $counts {
      set text [expr {$count ? [format "%d failing ends, worst %.1f ps" $count [dict get $worst $kind]] : "none failing"}]
      puts [format "flat %s %s %s: %-6s %s" $mode $corner $check $kind $text]
      puts $output [format "%s %s %s %s: %s" $mode $corner $check $kind $text]
    }
    puts [format "flat %s %s %s: worst slack %.1f ps" $mode $corner $check [sta::worst_slack -$delay]]
  }
}
file delete $report.path

# worst boundary slack of each slice
dict for {key slack} $summary {
  puts "flat $key boundary: $slack ps"
}

# Mean clock arrival of each slice's registers against the top's own, each
# register taken midway between its early and late arrival of the rising edge.
set means [dict create]
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} continue
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    puts "flat: error: no clock arrival at [get_full_name $pin]"
    exit 1
  }
  dict lappend means [level_of $pin] [expr {($late + $early) / 2}]
}
foreach level [dict keys $means] {
  set values [dict get $means $level]
  dict set means $level [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set top_mean [dict get $means top]
puts $output [format "clock %s %s top registers mean %.1f ps" $mode $corner $top_mean]
puts [format "flat %s %s clock: top registers at %.1f ps" $mode $corner $top_mean]
foreach slice $slices {
  set offset [expr {[dict get $means $slice] - $top_mean}]
  puts $output [format "clock %s %s %s registers mean %.1f ps offset %+.1f ps" $mode $corner $slice [dict get $means $slice] $offset]
  puts [format "flat %s %s clock: %s registers at %+.1f ps from the top's" $mode $corner $slice $offset]
  if {$corner eq "slow" && abs($offset) > $::env(FLAT_CLOCK_OFFSET_LIMIT)} {
    puts "flat: $slice registers are [format %+.1f $offset] ps from the top's at $corner, over $::env(FLAT_CLOCK_OFFSET_LIMIT) ps"
    incr failures
  }
}
close $output

if {$failures > 0} {
  puts "flat: FAIL, $failures failing ends or clock offsets in $mode mode at $corner"
  exit 1
}
puts "flat: PASS, no failing end in $mode mode at $corner"
