# Port slack and clock arrival for integration

# Pin the thread count where the timer has threads.
if {[info commands set_thread_count] ne ""} {
  set_thread_count $::env(NUM_CORES)
}

# timer settings of the layout tool
if {[file exists tools/timer.tcl]} {
  source tools/timer.tcl
}
set level $::env(INTEGRATION_LEVEL)
set mode $::env(SIGNOFF_MODE)
set corner $::env(INTEGRATION_CORNER)
set output_file $::env(INTEGRATION_OUTPUT)
if {[lsearch -exact {slice top flat} $level] < 0} {
  puts "integration-timing: error: unknown level $level"
  exit 1
}
puts "integration-timing: $level in $mode mode at $corner, results in $output_file"

# Read the technology and cell views where the timer links only designs
# that it can place.
if {[info exists ::env(LEF_FILES)]} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
}

# libraries of the one corner of this session
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# netlists and parasitics
if {$level eq "slice"} {
  read_verilog $::env(FLAT_SLICE_NETLIST)
  link_design sde_slice
  read_spef $::env(FLAT_SLICE_SPEF)
  set slices {}
} else {
  if {$level eq "flat"} {
    read_verilog $::env(FLAT_SLICE_NETLIST)
  }
  read_verilog $::env(FLAT_TOP_NETLIST)

  # Keep the slices as instances, where the timer would flatten them.
  if {[info commands ord::get_db_block] ne ""} {
    link_design -hier sde_top
  } else {
    link_design sde_top
  }
  read_spef $::env(FLAT_TOP_SPEF)
  set slices [lsort [lmap cell [get_cells * -filter "ref_name =~ sde_slice*"] {get_full_name $cell}]]
  if {[llength $slices] != 4} {
    puts "integration-timing: error: [llength $slices] slice instances, four expected"
    exit 1
  }
  if {$level eq "flat"} {
    foreach slice $slices {
      read_spef -path $slice $::env(FLAT_SLICE_SPEF)
    }
  }
}
puts "integration-timing: design read"

# Read the level's constraints behind the built trees. In the flat design the
# slice memories take the 10% of their typical-only views, as in the slice's
# own constraints.
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {$level eq "flat"} {
  set slice_memories [get_lib_cells {*/fakeram7_256x32 */fakeregfile_64x64}]
  set_timing_derate -cell_delay -early 0.90 $slice_memories
  set_timing_derate -cell_delay -late 1.10 $slice_memories
}
set output [open $output_file w]
puts $output "level $level"
puts $output "mode $mode"
puts $output "corner $corner"
puts $output "period [get_property [get_clocks clk] period]"

# Write the slice's constraints as the timer holds them, for the budgets.
if {$level eq "slice"} {
  write_sdc [file rootname $output_file].sdc
}

# Give the worst slack of the paths that pass the pins, or none.
proc worst_slack {delay pins} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.1f $worst]
}

# Give the lesser of two slacks, where none is the greater.
proc lesser {first second} {
  if {$first eq "none" || ($second ne "none" && $second < $first)} {
    return $second
  }
  return $first
}

# Write the worst slack through each bit of each slice port, and of each bus.
if {$level ne "top"} {
  set start [clock seconds]
  if {$level eq "slice"} {
    set owners {-}
  } else {
    set owners $slices
  }
  foreach owner $owners {
    if {$owner eq "-"} {
      set pins [get_ports *]
    } else {
      set pins [get_pins $owner/*]
    }
    set buses [dict create]
    foreach pin $pins {
      set name [get_full_name $pin]
      if {$owner ne "-"} {
        set name [string range $name [string length $owner/] end]
      }
      regsub {\[[0-9]+\]$} $name {} bus
      dict lappend buses $bus [list $name $pin]
    }
    dict for {bus members} $buses {
      set direction [get_property [lindex $members 0 1] direction]
      set width [llength $members]
      if {$bus eq "clk"} {
        puts $output "port $owner $bus $direction $width clock clock"
        continue
      }
      set bus_setup none
      set bus_hold none
      foreach member $members {
        lassign $member name pin
        set setup [worst_slack max $pin]
        set hold [worst_slack min $pin]
        if {$width > 1} {
          puts $output "bit $owner $name $setup $hold"
        }
        set bus_setup [lesser $bus_setup $setup]
        set bus_hold [lesser $bus_hold $hold]
      }
      puts $output "port $owner $bus $direction $width $bus_setup $bus_hold"
    }
  }
  puts "integration-timing: port slacks written in [expr {[clock seconds] - $start}] s"
}

# Sort a clock pin into its group for this level. The top's own pins on
# pclk form groups of their own.
proc clock_group {pin} {
  set instance [get_cells -of_objects $pin]
  set name [get_full_name $instance]
  set master [get_property $instance ref_name]
  set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
  set owner ""
  foreach slice $::slices {
    if {[string first "$slice/" $name] == 0} {
      set owner "$slice/"
    }
  }
  if {[string match sde_slice* $master]} {
    return "slice_pin/$name"
  }
  if {$owner eq "" && $::level ne "slice" && $clocks eq "pclk"} {
    set owner "pclk/"
  }
  if {[string match fake* $master]} {
    return "${owner}memories"
  }
  if {[string match ICG* $master]} {
    return "${owner}clock_gates"
  }
  if {$owner ne "" || $::level eq "slice"} {
    return "${owner}registers"
  }
  if {[regexp {^(u_fbus_st[0-9])[.]} $name match station]} {
    return $station
  }
  return spine_registers
}

# clock pins of the registers, memories, clock gates and slice pins
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend clock_pins $pin
  }
}

# Take every clock pin of a memory, because a register file's read clock
# has no timing check of its own and is not a register clock pin.
foreach memory [get_cells -hierarchical * -filter "ref_name =~ fake*"] {
  lappend clock_pins {*}[get_pins -of_objects $memory -filter "direction == input && name =~ *clk"]
}
foreach gate [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
  lappend clock_pins {*}[get_pins -of_objects $gate -filter "direction == input && name == CLK"]
}

# late and early arrival of the rising clock edge at each, by group
set arrivals [dict create]
foreach pin $clock_pins {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    puts "integration-timing: error: no clock arrival at [get_full_name $pin]"
    exit 1
  }
  dict lappend arrivals [clock_group $pin] [list $late $early]
}
dict for {group pairs} $arrivals {
  set line [format "clock %s count %d" $group [llength $pairs]]
  foreach {kind index} {late 0 early 1} {
    set values [lsort -real [lmap pair $pairs {lindex $pair $index}]]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    append line [format " %s %.1f %.1f %.1f" $kind [lindex $values 0] $mean [lindex $values end]]
  }
  puts $output $line
}
close $output
puts "integration-timing: [llength $clock_pins] clock pins in [dict size $arrivals] groups"
puts "integration-timing: done"
