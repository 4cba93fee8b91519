# Settings of the tiny case

set target_utilization 0.63
set macro_halo 1.0
set pin_edge bottom
set pin_span {0.75 1.0}
set signal_layers M2-M6
set supply_top_layer M6
set scan_exempt {*u_reset_sync*}
