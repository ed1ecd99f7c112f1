name,figure,value
concentrator,bench_link_busy_permille,1000
concentrator,cell_area_um2,539143
concentrator,core_area_um2,5.5962e+06
concentrator,die_area_um2,5.72351e+06
concentrator,excepted_endpoints,5974
concentrator,exceptions,8
concentrator,hold_slack_ns,0.103358
concentrator,logic_power_mw,45.1429
concentrator,max_delays_ns,62.475
concentrator,period_ns,12.475
concentrator,power_mw,128.742
concentrator,setup_slack_ns,0.107956
concentrator,synth_cells,25872
concentrator,timed_endpoints,36276
concentrator,wire_length_um,5.56446e+06
concentrator_eco,bench_link_busy_permille,1000
concentrator_eco,cell_area_um2,548720
concentrator_eco,core_area_um2,5.5962e+06
concentrator_eco,die_area_um2,5.72351e+06
concentrator_eco,excepted_endpoints,5998
concentrator_eco,exceptions,8
concentrator_eco,hold_slack_ns,0.090824
concentrator_eco,logic_power_mw,45.6172
concentrator_eco,max_delays_ns,62.475
concentrator_eco,period_ns,12.475
concentrator_eco,power_mw,129.217
concentrator_eco,setup_slack_ns,0.075012
concentrator_eco,synth_cells,26226
concentrator_eco,timed_endpoints,36348
concentrator_eco,wire_length_um,5.66787e+06
concentrator_metal,cell_area_um2,539143
concentrator_metal,core_area_um2,5.5962e+06
concentrator_metal,die_area_um2,5.72351e+06
concentrator_metal,excepted_endpoints,6000
concentrator_metal,exceptions,8
concentrator_metal,hold_slack_ns,0.103369
concentrator_metal,logic_power_mw,45.2078
concentrator_metal,max_delays_ns,62.475
concentrator_metal,period_ns,12.475
concentrator_metal,power_mw,128.807
concentrator_metal,setup_slack_ns,0.109278
concentrator_metal,synth_cells,26110
concentrator_metal,wire_length_um,5.58887e+06
