# Near-critical ends of the flat top by unit and cause

set_thread_count $::env(NUM_CORES)

# timer settings of the layout tool
if {[file exists tools/timer.tcl]} {
  source tools/timer.tcl
}
set corner $::env(FLAT_CORNER)
set report $::env(SPEED_REPORT)
set memories $::env(SPEED_MEMORIES)
file mkdir [file dirname $report]
if {$corner eq "slow"} {
  set delay max
  set check setup
} elseif {$corner eq "fast"} {
  set delay min
  set check hold
} else {
  puts "speed: error: unknown corner $corner"
  exit 1
}
puts "speed: $check at $corner in $::env(SIGNOFF_MODE) mode, table in $report"

# Set the class limits. An end is near-critical below the slack limit. A
# register pair is a skew case where the capture clock, less the launch clock
# and with the reconvergence credit, arrives more than the skew limit early
# for setup or late for hold. A path is a wire case where the nets take more
# than the wire share of the data path.
set slack_limit 20.0
set skew_limit 15.0
set wire_share 0.35

# read the corner's libraries
foreach lib $::env(FLAT_LIB_FILES) {
  read_liberty $lib
}

# link both levels' netlists
puts "speed: reading $::env(FLAT_TOP_NETLIST) and $::env(FLAT_SLICE_NETLIST)"
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design sde_top
set slices [lsort [lmap cell [get_cells * -filter "ref_name == sde_slice"] {get_full_name $cell}]]
if {[llength $slices] != 4} {
  puts "speed: error: found [llength $slices] slices, not 4"
  exit 1
}

# read the top's parasitics and the slice's for each placement
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}
puts "speed: parasitics read for sde_top and [join $slices {, }]"

# read the port budget reference
set reference_file [open $::env(FLAT_REFERENCE)]
set port_reference [dict create]
foreach line [split [string trim [read $reference_file]] \n] {
  if {[llength $line] != 2} {
    puts "speed: error: unreadable line in $::env(FLAT_REFERENCE): $line"
    exit 1
  }
  dict set port_reference {*}$line
}
close $reference_file
foreach clock {clk pclk} {
  if {![dict exists $port_reference $clock]} {
    puts "speed: error: no reference register for $clock in $::env(FLAT_REFERENCE)"
    exit 1
  }
}

# apply the constraints as flat timing does
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set slice_memories [get_lib_cells {*/fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $slice_memories
set_timing_derate -cell_delay -late 1.10 $slice_memories

# Name the unit of an instance as the chain of u_ and g_ scopes above it,
# with the slice instance in front of the chain for slice cells.
proc unit_of {instance_name} {
  set slice ""
  set local $instance_name
  set cut [string first / $instance_name]
  if {$cut >= 0} {
    set slice [string range $instance_name 0 $cut-1]
    set local [string range $instance_name $cut+1 end]
  }
  set scopes {}
  foreach scope [lrange [split $local .] 0 end-1] {
    if {![regexp {^[ug]_} $scope]} {
      break
    }
    lappend scopes $scope
  }
  set local_unit [join $scopes .]
  if {$slice eq ""} {
    return [list [expr {$local_unit eq "" ? "sde_top" : $local_unit}] ""]
  }
  return [list [join [concat $slice $scopes] .] $slice [expr {$local_unit eq "" ? "sde_slice" : $local_unit}]]
}

proc is_port {pin} {
  return [$pin is_top_level_port]
}

proc is_memory_pin {pin} {
  if {[is_port $pin]} {
    return 0
  }
  return [expr {[get_property [get_cells -of_objects $pin] ref_name] in $::memories}]
}

proc instance_of {pin} {
  return [get_full_name [get_cells -of_objects $pin]]
}

# Measure one path: cells after the launch point, hold cells among them, net
# delay, data path delay and the clock skew between its registers. A full
# adder can pass the path from one of its outputs to the other, so a cell
# counts once however many of its pins the path visits.
proc measure {path_end} {
  set start [get_property $path_end startpoint]
  set points [get_property $path_end points]
  if {[llength $points] < 2} {
    error "path to [get_full_name [get_property $path_end endpoint]] has [llength $points] points"
  }
  set cells 0
  set hold_cells 0
  set wire 0.0
  set previous ""
  set last_cell ""

  # Read the points through their own methods, because the property query
  # refuses the points of some two-pin paths (register to scan input).
  foreach point $points {
    set pin [$point pin]
    set arrival [sta::time_sta_ui [$point arrival]]
    set direction [get_property $pin direction]
    if {$previous ne ""} {
      set load [expr {[is_port $pin] ? $direction eq "output" : $direction eq "input"}]
      if {$load} {
        set wire [expr {$wire + $arrival - $previous}]
      } else {
        set cell [get_cells -of_objects $pin]
        set cell_name [get_full_name $cell]
        if {$cell_name ne $last_cell} {
          incr cells
          set leaf [lindex [split $cell_name /] end]
          if {[string match hold* $leaf] || [string match HB* [get_property $cell ref_name]]} {
            incr hold_cells
          }
        }
        set last_cell $cell_name
      }
    }
    set previous $arrival
  }
  set end_arrival $previous

  # Take the launch clock from the register's clock pin, which follows the
  # start pin in the path's pin list, at the edge that the start tag names.
  # Both arrivals count from their own edge, so that a half-cycle path into
  # a lockup latch compares latencies. The timer signs the reconvergence
  # credit as it moves the required time, so it adds for setup and hold.
  set skew ""
  set data_start [sta::time_sta_ui [[lindex $points 0] arrival]]
  set start_path [[$path_end path] start_path]
  set path_pins [[$path_end path] pins]
  set start_name [get_full_name $start]
  set position [lsearch -exact [lmap pin $path_pins {get_full_name $pin}] $start_name]
  if {![is_port $start] && $position >= 0 && $position + 1 < [llength $path_pins]} {
    set clock_pin [lindex $path_pins $position+1]
    set capture_path [$path_end target_clk_path]
    if {[instance_of $clock_pin] eq [instance_of $start] && $capture_path ne "NULL" && $capture_path ne ""} {
      if {![regexp {(\S+) ([\^v]) crpr_pin} [$start_path tag] -> clock_name edge]} {
        error "no launch edge in the tag of $start_name: [$start_path tag]"
      }
      set rise [expr {$edge eq "^"}]
      set launch [get_property $clock_pin arrival_$::delay\_[expr {$rise ? "rise" : "fall"}]]
      if {![string is double -strict $launch]} {
        error "no launch clock arrival at [get_full_name $clock_pin]"
      }
      set data_start $launch
      set launch_edge [sta::time_sta_ui [lindex [[get_clocks $clock_name] waveform] [expr {$rise ? 0 : 1}]]]
      set capture_edge [sta::time_sta_ui [[$path_end target_clk_edge] time]]
      set capture [expr {[sta::time_sta_ui [$capture_path arrival]] - $capture_edge}]
      set credit [sta::time_sta_ui [$path_end check_crpr]]
      set skew [expr {$capture - ($launch - $launch_edge) + $credit}]
    }
  }
  set data_delay [expr {$end_arrival - $data_start}]
  set share [expr {$data_delay > 0 ? $wire / $data_delay : 0.0}]
  return [dict create cells $cells hold_cells $hold_cells wire $wire data $data_delay share $share skew $skew]
}

# Class the path by the first cause that fits, in this order.
proc cause_of {path_end figures} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  if {[is_port $start] || [is_port $end]} {
    return "port budget"
  }
  if {[is_memory_pin $start] || [is_memory_pin $end]} {
    return "macro access"
  }
  set skew [dict get $figures skew]
  if {$skew ne ""} {
    if {($::check eq "setup" && $skew < -$::skew_limit) || ($::check eq "hold" && $skew > $::skew_limit)} {
      return "clock skew"
    }
  }
  if {[dict get $figures share] > $::wire_share} {
    return "wire"
  }
  return "logic depth"
}

# find the near-critical ends
set limit_count 200000
set path_ends [find_timing_paths -path_delay $delay -slack_max $slack_limit -group_path_count $limit_count -endpoint_path_count 1 -sort_by_slack]
set worst [sta::worst_slack -$delay]
puts [format "speed: %d ends below %+.0f ps, worst slack %.1f ps" [llength $path_ends] $slack_limit $worst]
if {[llength $path_ends] == 0 && $worst < $slack_limit} {
  puts "speed: error: worst slack is [format %.1f $worst] ps but no end was found below $slack_limit ps"
  exit 1
}
if {[llength $path_ends] >= $limit_count} {
  puts "speed: error: the search stopped at $limit_count ends"
  exit 1
}

# class every end and fold it into its groups
set by_unit [dict create]
set by_block [dict create]
set by_cause [dict create]
set processed 0
foreach path_end $path_ends {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set slack [get_property $path_end slack]
  if {[catch {measure $path_end} figures]} {
    puts "speed: error: [get_full_name $end]: $figures"
    exit 1
  }
  set cause [cause_of $path_end $figures]

  # An output port belongs to the unit that drives it.
  set owner [expr {[is_port $end] ? $start : $end}]
  if {[is_port $owner]} {
    lassign [list top "" top] unit slice local_unit
  } else {
    lassign [unit_of [instance_of $owner]] unit slice local_unit
    if {$slice eq ""} {
      set local_unit $unit
    }
  }

  set record [dict merge $figures [dict create slack $slack endpoint [get_full_name $end] slice $slice]]
  foreach {table key} [list by_unit [list $unit $cause] by_block [list $local_unit $cause]] {
    if {![dict exists [set $table] $key]} {
      dict set $table $key [dict create count 0 worst $record slices {}]
    }
    set group [dict get [set $table] $key]
    dict incr group count
    if {$slack < [dict get $group worst slack]} {
      dict set group worst $record
    }
    if {$slice ne ""} {
      set seen [dict get $group slices]
      dict incr seen [string range $slice [string length u_slice_] end]
      dict set group slices $seen
    }
    dict set $table $key $group
  }
  dict incr by_cause $cause
  incr processed
  if {$processed % 500 == 0} {
    puts "speed: $processed of [llength $path_ends] ends classed"
  }
}
dict for {cause count} $by_cause {
  puts [format "speed %s %s: %-12s %d ends" $corner $check $cause $count]
}

# Write one table, worst group first.
proc write_table {output title groups first_column with_placements} {
  puts $output $title
  puts $output [string repeat - [string length $title]]
  puts $output ""
  if {[dict size $groups] == 0} {
    puts $output "No end is below the slack limit."
    puts $output ""
    return
  }
  set columns [list $first_column Cause Ends "Worst slack (ps)" Cells]
  if {$::check eq "hold"} {
    lappend columns "Hold cells"
  }
  lappend columns "Skew (ps)" "Wire share"
  if {$with_placements} {
    lappend columns Placements
  }
  lappend columns "Example end"
  puts $output ".. list-table::"
  puts $output "   :header-rows: 1"
  puts $output ""
  set prefix "   * - "
  foreach column $columns {
    puts $output "$prefix$column"
    set prefix "     - "
  }
  set order [lsort -real -index 1 [lmap key [dict keys $groups] {list $key [dict get $groups $key worst slack]}]]
  foreach entry $order {
    set key [lindex $entry 0]
    set group [dict get $groups $key]
    set worst [dict get $group worst]
    set skew [dict get $worst skew]
    set row [list "``[lindex $key 0]``" [lindex $key 1] [dict get $group count] [format %.1f [dict get $worst slack]] [dict get $worst cells]]
    if {$::check eq "hold"} {
      lappend row [dict get $worst hold_cells]
    }
    lappend row [expr {$skew eq "" ? "n/a" : [format %+.1f $skew]}] [format "%.0f %%" [expr {100 * [dict get $worst share]}]]
    if {$with_placements} {
      set seen [dict get $group slices]
      lappend row [expr {[dict size $seen] ? [join [lmap slice [lsort [dict keys $seen]] {string cat "$slice [dict get $seen $slice]"}] ", "] : "top"}]
    }
    lappend row "``[dict get $worst endpoint]``"
    set prefix "   * - "
    foreach cell $row {
      puts $output "$prefix$cell"
      set prefix "     - "
    }
  }
  puts $output ""
}

# write the tables
set output [open $report w]
set title "Flat $check at [expr {$corner eq "slow" ? "SS" : "FF"}] by unit and cause"
puts $output [string repeat = [string length $title]]
puts $output $title
puts $output [string repeat = [string length $title]]
puts $output ""
puts $output [format "The flat top has %d ends with %s slack below %+.0f ps in %s mode, and the worst is %.1f ps." \
  [llength $path_ends] $check $slack_limit $::env(SIGNOFF_MODE) $worst]
puts $output "Each end takes the first cause that fits:"
puts $output ""
puts $output "#. port budget, where the path starts or ends at a top port"
puts $output "#. macro access, where it starts or ends at a memory pin"
if {$check eq "setup"} {
  puts $output "#. clock skew, where the capture clock less the launch clock, with the reconvergence credit, is below [format %.0f -$skew_limit] ps"
} else {
  puts $output "#. clock skew, where the capture clock less the launch clock, with the reconvergence credit, is above [format %+.0f $skew_limit] ps"
}
puts $output "#. wire, where nets take more than [format %.0f [expr {100 * $wire_share}]] % of the data path from the launch clock pin"
puts $output "#. logic depth otherwise"
puts $output ""
puts $output "An end belongs to the unit of its capturing cell, and an output port to the unit that drives it."
puts $output "Cells counts the cells after the launch point on the worst path of the group."
if {$check eq "hold"} {
  puts $output "Hold cells counts those among them that are named hold or are HB cells."
  puts $output "For hold, logic depth means a short path, and Cells shows how short."
}
puts $output ""
puts $output ".. list-table::"
puts $output "   :header-rows: 1"
puts $output ""
puts $output "   * - Cause"
puts $output "     - Ends"
foreach cause {"port budget" "macro access" "clock skew" "wire" "logic depth"} {
  puts $output "   * - $cause"
  puts $output "     - [expr {[dict exists $by_cause $cause] ? [dict get $by_cause $cause] : 0}]"
}
puts $output ""
write_table $output "Slice placements merged" $by_block Unit 1
write_table $output "Each placement" $by_unit Unit 0
close $output
puts "speed: wrote [dict size $by_block] merged groups and [dict size $by_unit] placement groups to $report"
