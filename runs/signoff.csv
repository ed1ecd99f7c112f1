name,figure,value
concentrator,cell_area_um2,493945
concentrator,core_area_um2,5.5962e+06
concentrator,die_area_um2,5.72351e+06
concentrator,hold_slack_ns,0.127538
concentrator,period_ns,12.475
concentrator,power_mw,155.55
concentrator,setup_slack_ns,0.325723
concentrator,synth_cells,26759
concentrator,wire_length_um,5.54432e+06
