name,figure,value
sde_slice,bench_region_cycles,24616
sde_slice,cell_area_um2,7684.84
sde_slice,core_area_um2,10608.1
sde_slice,die_area_um2,24198.4
sde_slice,excepted_endpoints,1026
sde_slice,exceptions,6
sde_slice,hold_slack_ns,0.007752
sde_slice,max_delays_ns,5.714
sde_slice,period_ns,0.714
sde_slice,power_mw,220.028
sde_slice,setup_slack_ns,0.023862
sde_slice,synth_cells,43226
sde_slice,timed_endpoints,42061
sde_slice,wire_length_um,310957
