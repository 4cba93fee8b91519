# Port budget reference of the top alone

set_thread_count $::env(NUM_CORES)

# timer settings of the layout tool
if {[file exists tools/timer.tcl]} {
  source tools/timer.tcl
}
set corner $::env(FLAT_CORNER)
puts "flat-reference: $::env(SIGNOFF_MODE) mode at $corner, top with the slice's timing view"

# the top's netlist and parasitics, with the slice as its view
foreach lib $::env(FLAT_REFERENCE_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design sde_top
read_spef $::env(FLAT_TOP_SPEF)

# Read the constraints behind the built trees and note the register that each
# clock's port budgets count from, as the top's own sign-off picks it.
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set output [open $::env(FLAT_REFERENCE) w]
foreach clock {clk pclk} {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    puts "flat-reference: error: no reference register for $clock"
    exit 1
  }
  set pin [get_full_name [lindex $words $at+1]]
  puts $output "$clock $pin"
  puts "flat-reference: $clock counts from $pin"
}
close $output
