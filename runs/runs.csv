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
top_cts_first_tree,sde_top,clock tree,-110.0,-11735.2,-18.3,,,,
top_cts_stations_held,sde_top,clock tree,1.8,0.0,10.1,,,,
top_grt_bus_crowding,sde_top,global route,,,,29831,,,
top_grt_bus_by_bit,sde_top,global route,-117.3,,-51.2,26,,,
top_grt_tall_strips,sde_top,global route,2.5,0.0,10.8,2,,,
top_route_pin_access,sde_top,detailed route,,,,,,,
top_route_trial_pins,sde_top,detailed route,,,,,1252,,
top_route_edge_pins,sde_top,detailed route,,,,,12,,
top_route_input_hold,sde_top,detailed route,-48.1,-569.2,10.5,,885,,
top_route_trial_abstract,sde_top,final,26.6,0.0,10.0,0,0,6005,38099
slice_views_functional,sde_slice,timing views,6.1,0.0,-3.1,9,,7218,43260
slice_route_bank_rows,sde_slice,detailed route,,,,0,40,,
slice_signoff_port_buffers,sde_slice,sign-off (timing),23.0,0.0,8.3,0,0,7533,
slice_ir_register_files,sde_slice,sign-off (ir),23.9,0.0,7.8,0,0,7734,50674
slice_signoff_whole,sde_slice,sign-off,23.9,0.0,7.8,0,0,7734,50674
top_ir_bus_straps,sde_top,final,-0.0,0.0,9.8,0,0,5928,36678
route_m3_pins_slice,sde_slice,final,16.4,0.0,11.0,0,0,7706,
route_m3_pins_top,sde_top,final,24.4,0.0,8.7,0,0,,27877
top_signoff_strap_ends,sde_top,sign-off (timing and ir),23.1,0.0,2.2,0,0,5952,36607
slice_signoff_freeze,sde_slice,sign-off,23.3,0.0,11.7,0,0,7686,50651
top_ir_grid,sde_top,sign-off (timing and ir),11.8,0.0,7.7,0,0,5959,36858
top_signoff_freeze,sde_top,sign-off,23.2,0.0,8.8,0,14,6089,37904
slice_mutants_gating,sde_slice,sign-off (mutants),,,,,,,
top_equiv,sde_top,equivalence,,,,,,,
floorplan_fixed_outlines,sde_slice,floorplan,,,,,,,
top_cts_tracker_leaves,sde_top,sign-off (clocks and slack),24.6,0.0,0.8,0,,6111,38877
slice_pdn_bank_vias,sde_slice,sign-off,23.3,0.0,11.7,0,0,7686,50651
signoff_closure,sde_slice,sign-off,23.3,0.0,11.7,0,0,7686,50651
signoff_closure,sde_top,sign-off,24.6,0.0,0.8,0,0,6111,38877
release_1_0,sde_slice,sign-off (release),23.3,0.0,11.7,0,0,7686,50651
release_1_0,sde_top,sign-off (release),24.6,0.0,0.8,0,0,6111,38877
top_bench_low_amplitude,sde_slice,sign-off (mutants),,,,,,,
top_spares,sde_top,sign-off (timing and layout),25.1,0.0,5.1,,0,5994,36792
flat_timing,both,flat timing (release 1.1),6.5,0.0,9.8,,,,
top_clock_balance,sde_top,flat timing (release 1.1),6.5,0.0,9.8,0,0,6094,37325
slice_port_budgets,sde_slice,sign-off (timing),24.8,0.0,7.1,0,0,7702,50782
hold_margin,sde_top,sign-off (timing),18.3,0.0,10.8,0,0,6094,37325
release_1_1,sde_slice,sign-off (whole),24.8,0.0,7.1,0,0,7702,50782
release_1_1,sde_top,sign-off (whole),18.3,0.0,10.8,0,0,6094,37325
release_1_1,sde_slice,sign-off (release),24.8,0.0,7.1,0,0,7702,50782
release_1_1,sde_top,sign-off (release),18.3,0.0,10.8,0,0,6094,37325
eco_1,sde_top,ECO routed (flow timing),8.1,0.0,11.0,0,0,6094,37325
release_1_2,sde_top_eco,sign-off (whole),18.9,0.0,10.8,0,0,6094,37325
release_1_2,sde_top_eco,sign-off (release),18.9,0.0,10.8,0,0,6094,37325
top_cts_late_leaves,sde_top,routed (flow timing),6.2,0.0,8.4,0,0,,
release_1_3,sde_slice,sign-off (whole),23.5,0.0,8.5,0,0,7719,43255
release_1_3,sde_top,sign-off (whole),7.6,0.0,10.9,0,0,6163,27957
release_1_3,sde_slice,sign-off (release),23.5,0.0,8.5,0,0,7719,43255
release_1_3,sde_top,sign-off (release),7.6,0.0,10.9,0,0,6163,27957
slice_scan_hold,sde_slice,routed (flow timing),2.9,0.0,10.7,,0,7712,
speed_grade_measure,sde_slice,sign-off (slack and clocks),10.3,0.0,10.0,0,,7903,52505
speed_grade_measure,sde_top,sign-off (slack and clocks),6.8,0.0,10.7,0,,,38937
speed_grade_measure,sde_top,flat timing,5.5,0.0,6.9,,,,
speed_grade_port_pins,sde_top,flat timing,-12.6,,21.8,,,,
speed_grade_port_pins_search,sde_top,flat timing,-12.5,,22.1,,,,
speed_grade_no_leaf_moves,sde_top,sign-off (slack),1.0,0.0,10.2,0,,,
speed_grade_station_copies,sde_top,sign-off (slack),9.6,0.0,10.4,0,,,
speed_grade_restitch,sde_top,flat timing,-5.3,,16.0,,,,
speed_grade_grt_margin_15,sde_top,global route (failed on congestion),-72.3,-622.4,-67.4,,,,
speed_grade_grt_margin_10,sde_top,sign-off (slack and electrical),,,,0,,,
speed_grade_lift_10,sde_top,flat timing,1.9,,15.3,,,,
speed_grade_lift_5,sde_top,sign-off (slack and electrical),12.3,0.0,8.9,0,,,
speed_grade_tracker_rows,sde_top,sign-off (slack),-3.2,-8.1,,0,,,
speed_grade_release,sde_top,sign-off (slack and clocks),11.2,0.0,7.5,0,,,
release_1_4,sde_slice,sign-off (whole),15.3,0.0,11.0,0,0,7681,44307
release_1_4,sde_top,sign-off (whole),11.2,0.0,7.5,0,0,6122,27916
release_1_4,sde_slice,sign-off (release),15.3,0.0,11.0,0,0,7681,44307
release_1_4,sde_top,sign-off (release),11.2,0.0,7.5,0,0,6122,27916
drc_full_v1_windows,sde_slice,whole-layout DRC V1 by windows,,,,,4,,
drc_full_v1_windows,sde_top,whole-layout DRC V1 by windows,,,,,24,,
hold_padding_tree_missed_only,sde_top,clock tree,-6.2,-6.6,-36.8,,,,
hold_padding_no_port_tightening,sde_top,global route,,,,2732,,,
hold_padding_tightening_restored,sde_top,flat timing,14.5,0.0,7.5,0,0,,
hold_padding_scan_out_budget,sde_top,flat timing,-14.4,,6.5,0,0,,
hold_padding_station_all_levels,sde_top,global route,,,,33,,,
hold_padding_rst_n_buffer,sde_top,flat timing,-18.3,,-11.3,0,0,,
hold_padding_link_hold_budget,sde_top,flat timing,7.1,0.0,8.5,0,0,,
release_1_4_1,sde_top,flat timing,17.0,0.0,7.4,0,0,,
release_1_4_1,sde_slice,sign-off (whole),15.3,0.0,11.0,0,0,7680,44307
release_1_4_1,sde_top,sign-off (whole),16.5,0.0,7.4,0,0,5920,27916
release_1_4_1,sde_slice,sign-off (release),15.3,0.0,11.0,0,0,7680,44307
release_1_4_1,sde_top,sign-off (release),16.5,0.0,7.4,0,,5920,27916
release_1_4_2_first_layout,sde_top,sign-off (timing),5.9,0.0,6.3,0,0,,
release_1_4_2_link_hold_29,sde_top,detailed route,2.1,0.0,-100.8,,0,,
release_1_4_2,sde_top,flat timing,5.2,0.0,6.3,0,0,,
release_1_4_2,sde_slice,sign-off (whole),15.3,0.0,11.0,0,0,7680,44307
release_1_4_2,sde_top,sign-off (whole),5.2,0.0,6.3,0,0,5892,27819
release_1_4_2,sde_slice,sign-off (release),15.3,0.0,11.0,0,0,7680,44307
release_1_4_2,sde_top,sign-off (release),5.2,0.0,6.3,0,0,5892,27819
release_1_4_3_ff_budget_view,sde_top,flat timing,3.1,0.0,6.7,0,0,,
release_1_4_3_test_mode_driver,sde_top,sign-off (timing),3.0,0.0,6.7,0,0,,
release_1_4_3,sde_top,flat timing,3.1,0.0,6.7,0,0,,
release_1_4_3,sde_slice,sign-off (whole),15.3,0.0,11.0,0,0,7680,44307
release_1_4_3,sde_top,sign-off (whole),3.0,0.0,6.7,0,0,5931,27819
release_1_4_3,sde_slice,sign-off (release),15.3,0.0,11.0,0,0,7680,44307
release_1_4_3,sde_top,sign-off (release),3.0,0.0,6.7,0,0,5931,27819
