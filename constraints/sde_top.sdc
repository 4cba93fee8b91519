# Karst-SDE top constraints

# Pick the mode from sign-off's variable. Without it (synthesis, place and
# route) scan_en stays free, so that shift paths get hold repair at the
# functional periods.
set sde_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sde_mode $::env(SIGNOFF_MODE)
}

# core clock
set core_period 666
if {$sde_mode eq "shift"} {
  set core_period 5000
}
create_clock -name clk -period $core_period [get_ports clk]

# APB clock
set apb_period 10000
if {$sde_mode eq "shift"} {
  set apb_period 5000
}
create_clock -name pclk -period $apb_period [get_ports pclk]

# uncertainty
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the test controls per mode, so that each sign-off mode times only its
# own paths through the scan muxes and reset bypasses.
if {$sde_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
if {$sde_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# Hold test_mode low in the layout's own runs too. Its only paths bypass the
# reset synchronisers, and the shift mode times them at 5 ns.
if {$sde_mode eq "flow"} {
  set_case_analysis 0 [get_ports test_mode]
}

# on-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The trackers have a typical view only, so they take 10%. The slice view
# keeps the 5% of every other cell, because its arcs run only through the
# slice's clock tree, port registers and buffers, whose views are the kit's
# slow and fast ones.
set typical_views [get_lib_cells */fakeram7_2048x39]
set_timing_derate -cell_delay -early 0.90 $typical_views
set_timing_derate -cell_delay -late 1.10 $typical_views

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# budget reference
source /opt/signoff/sdc.tcl
if {[info exists ::port_reference]} {
  # Flat timing of both levels names the registers that the top alone counts
  # from, since the mean over every register there takes in the slices' too.
  set core_outside [list -clock clk -reference_pin [get_pins [dict get $::port_reference clk]]]
  set apb_outside [list -clock pclk -reference_pin [get_pins [dict get $::port_reference pclk]]]
} else {
  set core_outside [at_mean_arrival clk]
  set apb_outside [at_mean_arrival pclk]
}

# With the slow and fast corners in one session, as the layout's repairs run,
# the budget reference's clock arrives later at FF than in a session of the
# fast corner alone (236 ps against 214 ps on release 1.4's top), so the
# worst input hold end read 10 ps better than sign-off. The layout's own runs
# therefore tighten every port's hold budget by 5% of the slow corner's mean
# latency once the tree is built. Sign-off and flat timing, one corner a
# session, keep the plain budget.
set core_hold_extra 0.0
set apb_hold_extra 0.0
if {$sde_mode eq "flow" && [info exists ::clock_tree_built] && $::clock_tree_built} {
  set core_hold_extra [expr {0.05 * [mean_clock_arrival clk slow]}]
  set apb_hold_extra [expr {0.05 * [mean_clock_arrival pclk slow]}]
}

# ingest stream
set ingest_inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_outside -max 390 $ingest_inputs
set_input_delay {*}$core_outside -min [expr {-$core_hold_extra}] $ingest_inputs
set_output_delay {*}$core_outside -max 390 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min $core_hold_extra [get_ports s_axis_tready]

# output stream
set_input_delay {*}$core_outside -max 285 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min [expr {-$core_hold_extra}] [get_ports m_axis_tready]
set egress_outputs [get_ports {m_axis_tdata* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_outside -max 285 $egress_outputs
set_output_delay {*}$core_outside -min $core_hold_extra $egress_outputs

# frame bus
set_input_delay {*}$core_outside -max 320 [get_ports fbus_in*]
set_input_delay {*}$core_outside -min [expr {-$core_hold_extra}] [get_ports fbus_in*]
set_output_delay {*}$core_outside -max 320 [get_ports fbus_out*]
set_output_delay {*}$core_outside -min $core_hold_extra [get_ports fbus_out*]

# Give APB 40% of its period outside each way, which is 4 ns in func. Shift
# runs pclk at 5 ns, where a fixed 4 ns would leave the register file 1 ns.
set apb_budget [expr {0.4 * $apb_period}]
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_input_delay {*}$apb_outside -max $apb_budget $apb_inputs
set_input_delay {*}$apb_outside -min [expr {-$apb_hold_extra}] $apb_inputs
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -max $apb_budget $apb_outputs
set_output_delay {*}$apb_outside -min $apb_hold_extra $apb_outputs

# Give the scan ports 40% of the core period outside in every mode.
set scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core_outside -min [expr {-$core_hold_extra}] [get_ports scan_in*]
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min $core_hold_extra [get_ports scan_out*]

# The resets assert asynchronously into their synchronisers. Bound the wire
# from each pin to one period of its domain and drop hold, which the
# synchroniser makes meaningless.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports presetn] $apb_period
set_false_path -hold -from [get_ports presetn]

# The settings bundle and the tracker request cross into the core by a
# four-phase handshake whose data is held while the request is synchronised on
# clk. The tracker snapshot and the status cross back under the same
# handshake, and their data stays unchanged until the acknowledge has passed
# two pclk edges in the APB synchroniser. In shift mode both clocks come from
# one 200 MHz waveform, and the last scan chain passes between them through
# two lockup latches into scan inputs, so there the bounds below cover only
# the registers' data inputs and the lockup hops are timed as synchronous
# paths.
set core_crossing [list -to [get_clocks clk]]
set apb_crossing [list -to [get_clocks pclk]]
if {$sde_mode eq "shift"} {
  set core_crossing [list -to [get_pins -of_objects [all_registers -clock clk] -filter "name == D"]]
  set apb_crossing [list -to [get_pins -of_objects [all_registers -clock pclk] -filter "name == D"]]
}

# Bound the data into the core to one core period, so that it settles before
# the synchronised request lets the core take it, and drop hold.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] {*}$core_crossing $core_period
set_false_path -hold -from [get_clocks pclk] {*}$core_crossing

# Bound the data back to one APB period, which is still shorter than the two
# pclk edges of the acknowledge, and drop hold.
set_max_delay -ignore_clock_latency -from [get_clocks clk] {*}$apb_crossing $apb_period
set_false_path -hold -from [get_clocks clk] {*}$apb_crossing
