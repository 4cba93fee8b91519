# Stage procedures

set_thread_count $::env(NUM_CORES)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set platform $::env(PLATFORM_DIR)

# repair options of the layout tool
set hold_repair_options {}
if {[file exists tools/repair.tcl]} {
  source tools/repair.tcl
}

proc read_libraries {} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  set_dont_use $::env(DONT_USE_CELLS)
}

# Stages after the clock tree set clock_tree_built first, so that the clocks are propagated
# and the port budgets count from the tree.
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::platform/setRC.tcl
}

# Read a stage with the slow and fast libraries as two corners, for repair after the tree.
proc load_corners {stage} {
  puts "stage: reading $stage at the slow and fast corners"
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  set_dont_use $::env(DONT_USE_CELLS)
  read_db $::results/$stage.odb
  read_constraints
}

proc load_stage {stage} {
  puts "stage: reading $stage"
  read_libraries
  read_db $::results/$stage.odb
  read_constraints
}

# Tell whether the clock ports already drive a built tree rather than the registers themselves.
proc has_clock_tree {} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set net [[ord::get_db_block] findNet [get_full_name $source]]
      if {$net ne "NULL" && [llength [$net getITerms]] > 64} {
        return 0
      }
    }
  }
  return 1
}

proc is_routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    if {[$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc save_stage {stage} {
  puts "stage: writing $stage"
  write_db $::results/$stage.odb
  write_def $::results/$stage.def
}

# Put a buffer behind every input port that drives logic directly, so that each switching
# input meets one buffer, inverter or delay cell at the pin, and return the nets of the ports that got
# one. Clocks and the ports listed as static are left alone.
proc bare_inputs {static_ports} {
  set block [ord::get_db_block]
  set bare {}
  foreach port [all_inputs -no_clocks] {
    set name [get_name $port]
    if {$name in $static_ports} continue
    set net [[$block findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![regexp {^(BUF|HB|INV)} $master]} {
        lappend bare $name
        break
      }
    }
  }
  return $bare
}

proc buffer_bare_inputs {buffer_cell static_ports} {
  set block [ord::get_db_block]
  set touched {}
  foreach name [bare_inputs $static_ports] {
    set net [[$block findBTerm $name] getNet]
    regsub -all {[^A-Za-z0-9_]} $name _ stem
    lappend touched [$net getName]
    insert_buffer -net [$net getName] -buffer_cell $buffer_cell -buffer_name ${stem}_port_buffer -net_name ${stem}_port
  }
  puts "ports: [llength $touched] input buffers inserted"
  return $touched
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

# Write the worst paths of a stage with the parasitics at hand, and print the slack of each corner.
proc report_stage_timing {stage} {
  set file $::reports/${stage}_timing.rpt
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $file
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  foreach scene [get_scenes] {
    # Some timers give scene objects and others their names.
    set name $scene
    if {[string match _*_p_* $scene]} {
      set name [get_name $scene]
    }
    puts [format "timing %s at %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $name \
      [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
      [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
  }
  puts [format "limits %s: %d slew, %d capacitance, %d fanout violations, paths in %s" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count] $file]
}

# Print the clock arrival and the largest clock slew at each kind of sink, and at the
# registers that ports reach, against the mean of the plain registers. Static test and reset
# inputs reach every register and are left out.
proc report_clock_arrivals {stage {static_ports {scan_en test_mode rst_n}}} {
  set groups [dict create \
    registers [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == CLK"] \
    synchroniser [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ DFFASR*"] -filter "name == CLK"] \
    clock_gates [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == CLK"] \
    banks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram7_256x32"] -filter "direction == input && is_clock"] \
    memories [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake* && ref_name != fakeram7_256x32"] -filter "direction == input && is_clock"]]
  set port_pins {}
  set inputs [lmap port [all_inputs -no_clocks] { expr {[get_name $port] in $static_ports ? [continue] : $port} }]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]] {
    if {[get_property $pin is_port]} continue
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock && direction == input"] {
      dict set port_pins [get_full_name $clock_pin] $clock_pin
    }
  }
  dict set groups port_registers [dict values $port_pins]
  set mean 0
  dict for {name pins} $groups {
    set arrivals {}
    set slews {}
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} continue
      lappend arrivals $arrival
      lappend slews [get_property $pin slew_max_rise]
    }
    if {![llength $arrivals]} continue
    set average [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {$name eq "registers"} {
      set mean $average
    }
    puts [format "clock %s: %-14s %5d pins, arrival %.1f to %.1f ps (mean %.1f, %+.1f to %+.1f from the registers' mean), slew up to %.1f ps" \
      $stage $name [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $average \
      [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}] [tcl::mathfunc::max {*}$slews]]
  }
}
