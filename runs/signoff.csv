name,figure,value
concentrator,cell_area_um2,493722
concentrator,core_area_um2,5.5962e+06
concentrator,die_area_um2,5.72351e+06
concentrator,hold_slack_ns,0.097606
concentrator,period_ns,12.475
concentrator,power_mw,154.368
concentrator,setup_slack_ns,0.182302
concentrator,synth_cells,26754
concentrator,wire_length_um,5.59351e+06
