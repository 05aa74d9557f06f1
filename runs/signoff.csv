name,figure,value
corr_channel,cell_area_um2,742389
corr_channel,core_area_um2,1.59795e+06
corr_channel,die_area_um2,1.61961e+06
corr_channel,excepted_endpoints,0
corr_channel,exceptions,2
corr_channel,hold_slack_ns,0.018068
corr_channel,period_ns,8.695
corr_channel,power_mw,17.8441
corr_channel,setup_slack_ns,0.071045
corr_channel,synth_cells,37297
corr_channel,timed_endpoints,35521
corr_channel,wire_length_um,2.10778e+06
