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
  set period 666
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
set loader_inputs [get_ports {ld_data* ld_region* ld_gen ld_last ld_valid}]
set hold_input [get_ports pipe_hold]
set link_outputs [get_ports {sp0_* sp1_* ld_free}]
set status_output [get_ports sts_busy]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set reset_ports [get_ports rst_n]
set test_ports [get_ports {scan_en test_mode}]
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# port budgets from the worst of the four placements
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# loader, pipe_hold and scan inputs
set_input_delay {*}$outside -max [expr {0.6 * $period}] [concat $loader_inputs $hold_input $scan_inputs]
set_input_delay {*}$outside -min 0 [concat $loader_inputs $hold_input $scan_inputs]

# Spectrum links and credits must hold 22 ps past the clock, because the top's
# registers that capture them may be clocked up to 10 ps after the slice's, and
# the top's own clock branches below their last shared buffer take about 12 ps
# of derate on hold at FF.
set_output_delay {*}$outside -max [expr {0.6 * $period}] $link_outputs
set_output_delay {*}$outside -min -22 $link_outputs

# status into the top's synchroniser
set_output_delay {*}$outside -max [expr {0.6 * $period}] $status_output
set_output_delay {*}$outside -min 0 $status_output

# A scan output ends in the top's falling-edge lockup latch, so the top keeps
# half a period and 118 ps for its wire and the latch. It holds as the links do.
set_output_delay {*}$outside -max [expr {max(0.5 * $period + 118, 0.6 * $period)}] $scan_outputs
set_output_delay {*}$outside -min -22 $scan_outputs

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
  # get seven core periods (4,662 ps) for setup and keep the hold check of the same edge.
  set_multicycle_path 7 -setup -from $test_ports
  set_multicycle_path 6 -hold -from $test_ports
}
