name,figure,value
corr_channel,bench_channel_msps,40.921
corr_channel,cell_area_um2,511360
corr_channel,core_area_um2,1.3142e+06
corr_channel,die_area_um2,1.33381e+06
corr_channel,excepted_endpoints,0
corr_channel,exceptions,4
corr_channel,hold_slack_ns,0.089369
corr_channel,period_ns,10
corr_channel,power_mw,9.40049
corr_channel,setup_slack_ns,0.750067
corr_channel,synth_cells,25763
corr_channel,timed_endpoints,21869
corr_channel,wire_length_um,1.25935e+06
corr_channel-eco,bench_channel_msps,40.921
corr_channel-eco,cell_area_um2,511722
corr_channel-eco,core_area_um2,1.3142e+06
corr_channel-eco,die_area_um2,1.33381e+06
corr_channel-eco,excepted_endpoints,0
corr_channel-eco,exceptions,4
corr_channel-eco,hold_slack_ns,0.089369
corr_channel-eco,period_ns,10
corr_channel-eco,power_mw,9.40059
corr_channel-eco,setup_slack_ns,0.750067
corr_channel-eco,synth_cells,25745
corr_channel-eco,timed_endpoints,21869
corr_channel-eco,wire_length_um,1.26033e+06
funen_corr-eco,bench_channel_msps,40.921
funen_corr-eco,cell_area_um2,249148
funen_corr-eco,core_area_um2,6.43198e+06
funen_corr-eco,die_area_um2,6.47527e+06
funen_corr-eco,excepted_endpoints,260
funen_corr-eco,exceptions,12
funen_corr-eco,hold_slack_ns,0.085781
funen_corr-eco,max_delays_ns,10
funen_corr-eco,period_ns,10
funen_corr-eco,power_mw,42.2814
funen_corr-eco,setup_slack_ns,0.704894
funen_corr-eco,synth_cells,8514
funen_corr-eco,timed_endpoints,11709
funen_corr-eco,wire_length_um,1.19042e+06
