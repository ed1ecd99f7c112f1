name,figure,value
concentrator,bench_link_busy_permille,1000
concentrator,cell_area_um2,543927
concentrator,core_area_um2,5.5962e+06
concentrator,die_area_um2,5.72351e+06
concentrator,excepted_endpoints,5974
concentrator,exceptions,8
concentrator,hold_slack_ns,0.125325
concentrator,logic_power_mw,47.286
concentrator,max_delays_ns,62.475
concentrator,period_ns,12.475
concentrator,power_mw,130.887
concentrator,setup_slack_ns,0.190866
concentrator,synth_cells,25872
concentrator,timed_endpoints,36276
concentrator,wire_length_um,5.85698e+06
concentrator_eco,bench_link_busy_permille,1000
concentrator_eco,cell_area_um2,557151
concentrator_eco,core_area_um2,5.5962e+06
concentrator_eco,die_area_um2,5.72351e+06
concentrator_eco,excepted_endpoints,5998
concentrator_eco,exceptions,8
concentrator_eco,hold_slack_ns,0.099616
concentrator_eco,logic_power_mw,48.1144
concentrator_eco,max_delays_ns,62.475
concentrator_eco,period_ns,12.475
concentrator_eco,power_mw,131.715
concentrator_eco,setup_slack_ns,0.196076
concentrator_eco,synth_cells,26226
concentrator_eco,timed_endpoints,36348
concentrator_eco,wire_length_um,6.02614e+06
concentrator_eco_metal,bench_link_busy_permille,1000
concentrator_eco_metal,cell_area_um2,557151
concentrator_eco_metal,core_area_um2,5.5962e+06
concentrator_eco_metal,die_area_um2,5.72351e+06
concentrator_eco_metal,excepted_endpoints,6024
concentrator_eco_metal,exceptions,8
concentrator_eco_metal,hold_slack_ns,0.099934
concentrator_eco_metal,logic_power_mw,48.0411
concentrator_eco_metal,max_delays_ns,62.475
concentrator_eco_metal,period_ns,12.475
concentrator_eco_metal,power_mw,131.642
concentrator_eco_metal,setup_slack_ns,0.194012
concentrator_eco_metal,synth_cells,26175
concentrator_eco_metal,timed_endpoints,36706
concentrator_eco_metal,wire_length_um,6.04981e+06
concentrator_metal,bench_link_busy_permille,1000
concentrator_metal,cell_area_um2,543927
concentrator_metal,core_area_um2,5.5962e+06
concentrator_metal,die_area_um2,5.72351e+06
concentrator_metal,excepted_endpoints,6000
concentrator_metal,exceptions,8
concentrator_metal,hold_slack_ns,0.117206
concentrator_metal,logic_power_mw,47.2224
concentrator_metal,max_delays_ns,62.475
concentrator_metal,period_ns,12.475
concentrator_metal,power_mw,130.823
concentrator_metal,setup_slack_ns,0.188781
concentrator_metal,synth_cells,26110
concentrator_metal,timed_endpoints,36658
concentrator_metal,wire_length_um,5.88111e+06
