run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
slice_place_first,sde_slice,detailed placement,-15.4,-44.1,-3.6,,,7055,44210
slice_place_scan_tail,sde_slice,detailed placement,-17.2,-29.0,-5.6,,,7209,43260
slice_place_buffered_tail,sde_slice,detailed placement,10.5,0.0,-5.5,18,,7209,43260
slice_place_lifted_accumulators,sde_slice,detailed placement,6.1,0.0,-3.1,9,,7218,43260
top_place_bus_drivers,sde_top,detailed placement,-1047.1,-387814.3,34.9,,,,
top_place_bus_stations,sde_top,detailed placement,-601.0,-93856.5,30.2,,,,
top_place_scan_order,sde_top,detailed placement,-12865.1,-194122.4,8.1,,,,
top_place_design_repair,sde_top,detailed placement,-459.5,-65054.1,8.1,,,,26077
top_place_setup_repair,sde_top,detailed placement,-72.3,-292.8,19.6,,,5328,26077
