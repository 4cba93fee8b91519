# Hold cells of a final layout and the slack they keep

set_thread_count $::env(NUM_CORES)

# timer settings of the layout tool
if {[file exists tools/timer.tcl]} {
  source tools/timer.tcl
}
set corner $::env(CENSUS_CORNER)
puts "hold-census: $::env(DESIGN_NAME) in func mode at $corner"

# one corner in the session, on the parasitics that sign-off reads
foreach lib $::env(CENSUS_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CENSUS_DB)
read_spef $::env(CENSUS_SPEF)
set ::env(SIGNOFF_MODE) func
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(CENSUS_SPEF)

# Name where a pin's data come from: a slice's pin, an input port, a
# frame-bus station or other logic.
proc source_of {pin} {
  set kinds {}
  foreach start [get_fanin -to $pin -startpoints_only] {
    set name [get_full_name $start]
    if {[get_property $start is_port]} {
      dict set kinds port $name
    } elseif {[get_property [get_cells -of_objects $start] ref_name] eq "sde_slice"} {
      foreach driver [get_fanin -to $pin] {
        if {![get_property $driver is_port] && [get_property $driver direction] eq "output"
            && [get_property [get_cells -of_objects $driver] ref_name] eq "sde_slice"} {
          dict set kinds slice [get_full_name $driver]
        }
      }
    } elseif {[string match u_fbus_st* $name]} {
      dict set kinds station $name
    } else {
      dict set kinds logic $name
    }
  }
  foreach kind {slice port station logic} {
    if {[dict exists $kinds $kind]} {
      return [list $kind [dict get $kinds $kind]]
    }
  }
  return {none -}
}

# the hold cells with their source, worst end, slack and own delay
set delay [expr {$corner eq "SS" ? "max" : "min"}]
set output [open $::env(CENSUS_OUTPUT) w]
puts $output "# cell master source_kind source end slack_ps cell_delay_ps"
set cells [get_cells -quiet hold*]
foreach cell $cells {
  set name [get_full_name $cell]
  set input [get_pins $name/A]
  set out [get_pins -of_objects $cell -filter "direction == output"]
  lassign [source_of $input] kind from
  set path [find_timing_paths -path_delay $delay -through $out -group_path_count 1]
  if {![llength $path]} {
    puts $output [format "%s\t%s\t%s\t%s\t-\tnone\tnone" $name [get_property $cell ref_name] $kind $from]
    continue
  }
  set path [lindex $path 0]
  set cell_delay none
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_full_name $pin] eq "$name/A"} {
      set arrival_in [get_property $point arrival]
    } elseif {[get_full_name $pin] eq [get_full_name $out] && [info exists arrival_in]} {
      set cell_delay [format %.2f [expr {[get_property $point arrival] - $arrival_in}]]
    }
  }
  unset -nocomplain arrival_in
  puts $output [format "%s\t%s\t%s\t%s\t%s\t%.2f\t%s" $name [get_property $cell ref_name] $kind $from \
    [get_full_name [get_property $path endpoint]] [get_property $path slack] $cell_delay]
}
close $output
puts "hold-census: [llength $cells] hold cells in $::env(CENSUS_OUTPUT)"
