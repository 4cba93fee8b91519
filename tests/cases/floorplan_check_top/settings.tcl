# Settings of the tiny top

set macro_halo 1.0
set macro_halo_y 0.27
set signal_layers M2-M7
set supply_top_layer M9
set scan_exempt {u_spine.u_core_reset.*}
