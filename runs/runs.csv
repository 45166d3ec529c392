level,stage,run,commit,clk_core_ws_ps,clk_core_tns_ps,rx_clk_ws_ps,rx_clk_tns_ps,hold_ws_ps,overflow,area_um2,cells,utilization_pct,drc_markers
eab_link,synthesis,link_synth_depth12,uncommitted,,,,,,,1698.5,11661,,
eab_link,synthesis,link_synth_depth8,uncommitted,,,,,,,1370.0,9421,,
eab_link,synthesis,link_synth_depth10,uncommitted,,,,,,,1544.7,10669,,
eab_link,synthesis,link_synth_depth14,uncommitted,,,,,,,1856.0,12658,,
eab_link,placement,link_place_depth12,uncommitted,187.0,0,396.7,0,12.1,0,1879.8,11151,57.0,
eab_link,placement,link_place_depth14,uncommitted,175.0,0,383.8,0,11.9,0,2053.8,12086,57.1,
eab_link,placement,link_place_depth12_rtl_default,uncommitted,173.3,0,411.4,0,12.0,0,1880.4,11148,57.1,
eab_top,placement,top_place_plan_outline,uncommitted,12.6,0,,,36.1,82253,6097.0,36356,65.6,
eab_top,placement,top_place_widened,uncommitted,76.6,0,481.0,0,35.2,0,6008.3,35705,51.6,
eab_top,global_place,top_place_regions,uncommitted,,,,,,,,,,
eab_top,placement,top_place_keepouts,uncommitted,60.9,0,481.0,0,34.9,0,6014.8,35762,51.7,
eab_top,placement,top_place_core_inset,uncommitted,68.2,0,478.8,0,35.1,0,6025.0,35782,51.7,
eab_top,placement,top_place_channels,uncommitted,-36.0,-236.3,478.7,0,40.0,0,6096.0,36131,52.0,
eab_top,placement,top_place_groups,uncommitted,101.0,0,477.3,0,40.1,757,6059.0,35794,51.8,
eab_top,placement,top_place_groups_80um,uncommitted,97.5,0,477.3,0,40.5,170,6062.4,35821,51.9,
eab_link,placement,link_place_depth14_fanout24,uncommitted,23.9,0,226.2,0,11.9,0,2086.2,12527,58.0,
eab_link,global_route,link_grt_shift_hold_repair,uncommitted,-93.7,,324.8,0,14.9,0,,,,
eab_link,global_route,link_grt_clk_core_root_delay,uncommitted,133.0,0,,,14.9,0,,,,
eab_link,final,link_route1,uncommitted,143.3,0,346.6,0,12.8,0,2241.4,13900,62.3,274
eab_link,final,link_route2,uncommitted,135.8,0,326.0,0,11.1,0,2261.8,13947,62.8,0
eab_link,final,link_route3,uncommitted,58.6,0,205.8,0,10.5,0,2304.5,14483,64.0,0
eab_top,placement,top_place_groups_120um,uncommitted,104.7,0,486.8,0,40.2,241,6069.9,35849,51.9,
eab_top,clock_tree,top_cts_two_corner_repair,uncommitted,34.7,,,,-195.8,,,,,
eab_top,clock_tree,top_cts_final,uncommitted,55.6,0,678.7,0,-88.9,,6869.6,44494,55.3,
eab_top,global_route,top_grt_no_iterations,uncommitted,10.9,,,,-88.5,10117,6869.6,44494,55.3,
eab_top,global_route,top_grt_clock_from_m4,uncommitted,11.7,,,,-88.5,5789,6869.6,44494,55.3,
eab_top,placement,top_place_free_registers,uncommitted,76.8,0,486.9,0,39.7,0,,36174,,
eab_link,final,link_route4,22b612e,70.2,0,329.0,0,7.4,0,2299.7,14442,64.3,0
eab_top,placement,top_place_final,310b056,-18.7,-35.5,480.7,0,39.5,0,,35995,,
eab_top,global_route,top_grt_final,17da0fb,20.1,,,,13.3,0,,,,
eab_top,final,top_route_final,17da0fb,7.1,0,,,-300.5,0,6878.7,35771,55.8,250
eab_link,final,link_release_1_0,530791c,69.9,0,179.5,0,11.8,0,2376.0,15520,66.0,0
eab_link,final,link_repeat_a,530791c,69.9,0,179.5,0,11.8,0,2376.0,15520,66.0,0
eab_link,final,link_repeat_b,530791c,69.9,0,179.5,0,11.8,0,2376.0,15520,66.0,0
eab_top,clock_tree,top_cts_release_1_0,dba98a9,86.9,,,,17.9,,,,,
eab_top,global_route,top_grt_release_1_0,dba98a9,32.8,,,,15.5,0,,,,
eab_top,final,top_route_release_first,dba98a9,15.7,0,,,5.5,0,6893.1,44454,55.9,0
eab_top,global_route,top_grt_skew_trial_1,uncommitted,19.0,,,,15.0,0,,,,
eab_top,global_route,top_grt_skew_trial_2,uncommitted,25.4,,,,17.9,0,,,,
eab_top,global_route,top_grt_skew_trial_3,5e6756a,45.9,,,,15.1,0,,,,
eab_top,final,top_route_trial_5e6756a,5e6756a,19.4,0,,,5.2,0,,,,0
eab_top,final,top_route_trim_0098708,0098708,19.6,0,,,-1.6,0,,,,0
eab_top,final,top_route_release_1_1,4443489,19.6,0,,,2.8,0,6943.5,44982,56.1,0
eab_top,final,top_route_sizing_e3ac317,e3ac317,19.4,0,,,-1.0,0,,,,0
eab_top,global_route,top_grt_74cab0e,74cab0e,43.6,,,,20.1,0,,,,
eab_top,final,top_route_trial_74cab0e,74cab0e,29.0,0,,,-4.8,0,,,,
eab_top,global_route,top_grt_cf14b66,cf14b66,26.4,,,,15.7,0,,,,
eab_top,final,top_route_release_1_2,cf14b66,18.5,0,,,6.3,0,7012.8,44328,56.4,0
eab_top,final,top_empty_build_c533a3c,c533a3c,18.5,0,,,6.3,0,7012.8,44328,56.4,0
eab_link,final,link_spares_0c196ae,0c196ae,34.9,0,194.1,0,13.4,0,2428.5,15564,67.5,0
eab_top,global_route,top_grt_spares_0c196ae,0c196ae,-131.0,,,,-21.8,0,,,,
eab_top,global_route,top_grt_fewer_north_spares_stopped,2be3bc5,-19.8,,,,-10.1,,,,,
eab_top,final,top_spares_0c196ae,0c196ae,10.0,0,,,8.9,0,7222.5,44830,57.3,0
eab_top,final,top_slew_eco_d9c0e92,d9c0e92,10.0,0,,,9.2,0,7225.0,44839,57.3,0
eab_link,final,link_rx_budget_8b1ed0f,8b1ed0f,34.9,0,0.1,0,13.4,0,,,,
eab_link,final,link_rx_min12_6520270,6520270,38.7,0,1.9,0,10.1,0,,,,
eab_link,final,link_release13_c2_14194c0,14194c0,32.2,0,89.8,0,8.6,0,2415.1,15769,67.5,0
eab_top,global_route,top_grt_trial_6520270,6520270,-19.7,,,,9.1,0,,,,
eab_top,global_route,top_grt_adj25_14194c0_stopped,14194c0,-82.1,,,,-26.9,,,,,
eab_top,global_route,top_grt_adj22_3e8640b,3e8640b,-27.6,,,,17.2,0,,,,
eab_top,final,top_release13_c2_3e8640b,3e8640b,-2.5,-6.0,,,1.8,0,7206.7,,,1
eab_link,final,link_mends_279f0f7,279f0f7,34.0,0.0,84.8,0.0,9.1,0,2415.9,15772,67.1,0
eab_top,global_route,top_grt_mends_channel_rule_233b1a6_stopped,233b1a6,,,,,,2740,,,,
eab_top,global_route,top_grt_mends_62cf72f_stopped,62cf72f,,,,,,2761,,,,
eab_top,global_route,top_grt_trial_a_adj18,62cf72f trial,,,,,,2644,,,,
eab_top,global_route,top_grt_trial_b_m7_adj10,62cf72f trial,,,,,,2682,,,,
eab_top,global_route,top_grt_trial_d_clock_m2,62cf72f trial,,,,,,9,,,,
eab_top,global_route,top_grt_trial_e_clock_m2_iter30_grt0232,62cf72f trial,-32.3,,,,-71.2,0,,,,
eab_top,global_route,top_grt_trial_f_clock_m2_adj18,62cf72f trial,,,,,,1,,,,
eab_top,global_route,top_grt_trial_g1_no_iterations,62cf72f trial,,,,,,6775,,,,
eab_top,global_route,top_grt_trial_g2_no_iterations_no_sdc,62cf72f trial,,,,,,3676,,,,
eab_top,global_route,top_grt_trial_g3_trunk_cut_no_iterations,62cf72f trial,,,,,,4665,,,,
eab_top,global_route,top_grt_trial_h_trunk_cut,62cf72f trial,,,,,,150,,,,
eab_top,global_route,top_grt_trial_h2_lowered_drivers_cut,62cf72f trial,,,,,,454,,,,
eab_top,global_route,top_grt_trial_i_route_before_sdc,62cf72f trial,,,,,,9,,,,
eab_top,global_route,top_grt_trial_j_route_before_sdc_30_iterations_hold_before_repair,62cf72f trial,,,,,-3.0,0,,,,
eab_top,global_route,top_grt_trial_n_adjustment_018_hold_before_repair,62cf72f trial,,,,,-76.8,0,,,,
eab_top,global_route,top_grt_trial_r_long_clock_nets_adjustment_018_hold_before_repair,62cf72f trial,,,,,-3.3,0,,,,
eab_top,global_route,top_grt_trial_r2_long_clock_nets_adjustment_022_hold_before_repair,62cf72f trial,,,,,-2.7,0,,,,
eab_top,global_route,top_mends_3243b25,3243b25,23.8,,,,16.6,0,,,,
eab_top,final,top_mends_3243b25,3243b25,8.6,0.0,,,8.3,0,7598.6,48623,75.6,0
eab_top,global_route,top_mends_e4fea64,5ee83fe,-18.4,,,,19.4,0,,,,
eab_top,final,top_mends_e4fea64,e4fea64,12.4,0.0,,,9.8,0,7605.1,48793,75.6,2
eab_top,final,top_trunk_width_08769f1,08769f1,12.4,0.0,,,9.8,0,7605.1,48793,75.6,0
