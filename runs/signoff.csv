name,figure,value
sde_slice,bench_region_cycles,24616
sde_slice,cell_area_um2,7680.53
sde_slice,core_area_um2,10352.5
sde_slice,die_area_um2,23985.4
sde_slice,excepted_endpoints,1026
sde_slice,exceptions,6
sde_slice,hold_slack_ns,0.010959
sde_slice,max_delays_ns,5.666
sde_slice,period_ns,0.666
sde_slice,power_mw,110.729
sde_slice,setup_slack_ns,0.015283
sde_slice,synth_cells,44307
sde_slice,timed_endpoints,42125
sde_slice,wire_length_um,313802
sde_top,bench_region_cycles,24616
sde_top,cell_area_um2,5930.65
sde_top,core_area_um2,148727
sde_top,die_area_um2,148727
sde_top,excepted_endpoints,2414
sde_top,exceptions,12
sde_top,hold_slack_ns,0.006699
sde_top,max_delays_ns,15.666
sde_top,period_ns,0.666
sde_top,power_mw,483.867
sde_top,setup_slack_ns,0.00304
sde_top,synth_cells,27819
sde_top,timed_endpoints,37816
sde_top,wire_length_um,515348
sde_top_eco,bench_region_cycles,24616
sde_top_eco,cell_area_um2,6093.51
sde_top_eco,core_area_um2,148727
sde_top_eco,die_area_um2,148727
sde_top_eco,excepted_endpoints,2418
sde_top_eco,exceptions,12
sde_top_eco,hold_slack_ns,0.010775
sde_top_eco,max_delays_ns,15.714
sde_top_eco,period_ns,0.714
sde_top_eco,power_mw,914.163
sde_top_eco,setup_slack_ns,0.01885
sde_top_eco,synth_cells,27199
sde_top_eco,timed_endpoints,37813
sde_top_eco,wire_length_um,513261
