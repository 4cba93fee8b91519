# Port timing of a routed level for its Liberty check

set_thread_count $::env(NUM_CORES)

# time each gate input on its own, as sign-off and the views do
source tools/timer.tcl
set corner $::env(CHECK_CORNER)
set output $::env(CHECK_OUTPUT)
set load $::env(CHECK_LOAD)
file mkdir [file dirname $output]
puts "liberty-check: static timing of the routed $::env(DESIGN_NAME) at $corner"

# libraries of the corner, the routed netlist and its parasitics
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(CHECK_SPEF)

# Read the functional constraints behind the tree, without input drivers as
# for the timing view, and set the load of the outputs that are compared.
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set ports {}
foreach name $::env(CHECK_PORTS) {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    error "liberty-check: no port $name in the routed netlist"
  }
  lappend ports $port
}
set outputs [lmap port $ports { expr {[get_property $port direction] eq "output" ? $port : [continue]} }]
if {[llength $outputs]} {
  set_load $load $outputs
}

# Read the parasitics again, so that the loads are timed with the wires.
read_spef $::env(CHECK_SPEF)

# The model's setup and hold arcs hold the derated margins but leave the
# clock uncertainty to the level that instantiates it, so it is taken out here.
set_clock_uncertainty 0 [all_clocks]

set file [open $output w]
foreach clock [all_clocks] {
  puts $file [format "clock %s %s %.4f" [get_name $clock] [get_full_name [get_property $clock sources]] [get_property $clock period]]
}

# worst path of one kind from or to a port, or an error
proc worst_path {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "liberty-check: no path $args"
  }
  return [lindex $paths 0]
}

# Time each input from the clock edge at its clock's pin, with no delay
# outside, so that the required times at the port are those of the model.
foreach port $ports {
  if {[get_property $port direction] ne "input"} continue
  set name [get_full_name $port]
  set clock [get_name [get_property [worst_path -from $port -path_delay max] endpoint_clock]]
  set_input_delay 0 -clock $clock $port
  set clock_port [get_full_name [get_property [get_clocks $clock] sources]]
  foreach edge {rise fall} {
    set slew [get_property $port slew_max_$edge]
    set path [worst_path -path_delay max -${edge}_from $port]
    set start [get_property [lindex [get_property $path points] 0] arrival]
    puts $file [format "input %s %s setup %s %.4f %.4f" $name $clock_port $edge [expr {$start + [get_property $path slack]}] $slew]
    set path [worst_path -path_delay min -${edge}_from $port]
    set start [get_property [lindex [get_property $path points] 0] arrival]
    puts $file [format "input %s %s hold %s %.4f %.4f" $name $clock_port $edge [expr {$start - [get_property $path slack]}] $slew]
  }
}

# The model's clock-to-output arcs are not derated, because the level that
# instantiates the top derates them as it does its own cells. Time the
# outputs without derates.
unset_timing_derate
foreach port $outputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach delay {max min} {
      set path [worst_path -path_delay $delay -${edge}_to $port]
      set clock [get_property $path startpoint_clock]
      set clock_port [get_full_name [get_property $clock sources]]
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      puts $file [format "output %s %s %s %s %.4f %.4f" $name $clock_port $delay $edge $arrival $load]
    }
  }
}

# slew of each clock at its pin
foreach clock [all_clocks] {
  set pin [get_ports [get_full_name [get_property $clock sources]]]
  puts $file [format "clock_slew %s %.4f %.4f" [get_full_name $pin] [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
}
close $file
puts "liberty-check: wrote $output for [llength $ports] ports"
