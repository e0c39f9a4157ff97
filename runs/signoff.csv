name,figure,value
corr_channel,bench_channel_msps,40.921
corr_channel,cell_area_um2,579998
corr_channel,core_area_um2,1.45805e+06
corr_channel,die_area_um2,1.4787e+06
corr_channel,excepted_endpoints,0
corr_channel,exceptions,4
corr_channel,hold_slack_ns,0.060459
corr_channel,period_ns,10
corr_channel,power_mw,22.5776
corr_channel,setup_slack_ns,1.29872
corr_channel,synth_cells,29139
corr_channel,timed_endpoints,24737
corr_channel,wire_length_um,1.4406e+06
funen_corr,bench_channel_msps,40.921
funen_corr,cell_area_um2,239011
funen_corr,core_area_um2,7.05413e+06
funen_corr,die_area_um2,7.10924e+06
funen_corr,excepted_endpoints,256
funen_corr,exceptions,12
funen_corr,hold_slack_ns,0.098137
funen_corr,max_delays_ns,10
funen_corr,period_ns,10
funen_corr,power_mw,102.174
funen_corr,setup_slack_ns,0.307769
funen_corr,synth_cells,10098
funen_corr,timed_endpoints,11593
funen_corr,wire_length_um,1.34521e+06
