# Slice settings

source [file join [file dirname [info script]] .. common stage.tcl]

# The outline was fixed at the RTL freeze, so that no netlist change, ECO or tool
# update can move the hardened slice under the top.
set slice_width 157.788
set slice_height 152.010

# floorplan
set bank_master fakeram7_256x32
set regfile_master fakeregfile_64x64
set bank_channel 3.0
set bank_row_gap 0.096
set target_utilization 0.63
set utilization_tolerance 0.005
set layout_growth 1.084
set macro_halo 2.0
set accumulator_lift 10.8

# pins
set pin_edge bottom
set pin_span {0.75 1.0}
set pin_hor_layer M4
# Keep every edge pin on M3. Mirrored in x, M3 and M5 tracks land on the top's
# grids at offsets 6 nm apart, so no slice position serves pins on both layers.
set pin_ver_layers {M3}
set port_buffer BUFx2_ASAP7_75t_R

proc place_slice_pins {} {
  set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
  set start [expr {[lindex $::pin_span 0] * $width}]
  place_pins -hor_layers $::pin_hor_layer -ver_layers $::pin_ver_layers -corner_avoidance 1.0 \
    -exclude top:* -exclude left:* -exclude right:* -exclude bottom:0-$start
}

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set route_adjustment 0.25
set supply_top_layer M6

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# scan
set package [open [file join [file dirname [info script]] .. .. rtl sde_pkg.sv]]
regexp {SLICE_SCAN_CHAINS\s*=\s*(\d+)} [read $package] -> scan_chains
close $package
set scan_exempt {*u_reset_sync*}
set scan_buffer BUFx2_ASAP7_75t_R

# placement
set place_density 0.75

# clock tree
set clock_buffers BUFx12_ASAP7_75t_L
set clock_root_buffer BUFx12_ASAP7_75t_L
set cts_setup_margin 10
set cts_hold_margin 20
set grt_setup_margin 10

# finish
set fill_cells [concat {*}[lmap flavour {R L SL} { list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }]]
