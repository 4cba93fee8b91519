# Slice constraints (ps, fF)

# Sign-off sets SIGNOFF_MODE to func or shift, and so do the slice's timing views (func).
# Place and route leaves it unset and times one merged mode in which scan_en and test_mode
# are free, so that shift paths get hold repair too.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# core clock
if {$mode eq "shift"} {
  set period 5000
} else {
  set period 714
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have typical views only, so their delays take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_64x64}]

# test controls
if {$mode eq "func"} {
  # Functional mode holds scan shift and the test bypasses off.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode releases the reset through the synchroniser.
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Shift mode holds every flop in its scan path.
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode bypasses the reset synchroniser so that the tester owns the reset.
  set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads as the top sees the slice pins
set data_inputs [get_ports {ld_data* ld_region* ld_gen ld_last ld_valid pipe_hold scan_in*}]
set reset_ports [get_ports rst_n]
set test_ports [get_ports {scan_en test_mode}]
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# port budgets: inputs arrive at 60% of the period, and outputs must leave by 40% of it
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {0.6 * $period}] $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max [expr {0.6 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# asynchronous reset
# rst_n asserts asynchronously into the reset synchroniser and has no clock of its own, so it
# is bounded by one period and has no hold check.
set_max_delay $period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# test controls in the merged mode
if {$mode eq "flow"} {
  set_input_delay {*}$outside -max [expr {0.6 * $period}] $test_ports
  set_input_delay {*}$outside -min 0 $test_ports
  # scan_en and test_mode are static in functional use and shift at 200 MHz, so their paths
  # get seven core periods (4,998 ps) for setup and keep the hold check of the same edge.
  set_multicycle_path 7 -setup -from $test_ports
  set_multicycle_path 6 -hold -from $test_ports
}
