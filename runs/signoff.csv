name,figure,value
eab_link,cell_area_um2,2415.88
eab_link,core_area_um2,3599.04
eab_link,die_area_um2,3784.73
eab_link,excepted_endpoints,300
eab_link,exceptions,20
eab_link,hold_slack_ns,0.009325
eab_link,max_delays_ns,1.8889
eab_link,period_ns,0.8889
eab_link,power_mw,9.77766
eab_link,setup_slack_ns,0.034012
eab_link,synth_cells,12658
eab_link,timed_endpoints,13054
eab_link,wire_length_um,86291.7
eab_top,bench_egress_gbps,424.53
eab_top,cell_area_um2,7605.09
eab_top,core_area_um2,38435.1
eab_top,die_area_um2,38576.7
eab_top,excepted_endpoints,24
eab_top,exceptions,17
eab_top,hold_slack_ns,0.009796
eab_top,max_delays_ns,3.8714
eab_top,period_ns,0.8889
eab_top,power_mw,181.603
eab_top,setup_slack_ns,0.012439
eab_top,synth_cells,38316
eab_top,timed_endpoints,42740
eab_top,wire_length_um,457017
