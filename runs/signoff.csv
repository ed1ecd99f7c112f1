name,figure,value
concentrator,bench_link_busy_permille,1000
concentrator,cell_area_um2,504186
concentrator,core_area_um2,5.5962e+06
concentrator,die_area_um2,5.72351e+06
concentrator,excepted_endpoints,5876
concentrator,exceptions,8
concentrator,hold_slack_ns,0.152388
concentrator,max_delays_ns,62.475
concentrator,period_ns,12.475
concentrator,power_mw,155.148
concentrator,setup_slack_ns,0.216454
concentrator,synth_cells,26757
concentrator,timed_endpoints,35876
concentrator,wire_length_um,5.7605e+06
concentrator_eco,bench_link_busy_permille,1000
concentrator_eco,cell_area_um2,514366
concentrator_eco,core_area_um2,5.5962e+06
concentrator_eco,die_area_um2,5.72351e+06
concentrator_eco,excepted_endpoints,5900
concentrator_eco,exceptions,8
concentrator_eco,hold_slack_ns,0.153908
concentrator_eco,max_delays_ns,62.475
concentrator_eco,period_ns,12.475
concentrator_eco,power_mw,155.727
concentrator_eco,setup_slack_ns,0.181476
concentrator_eco,synth_cells,26792
concentrator_eco,timed_endpoints,35948
concentrator_eco,wire_length_um,5.95117e+06
