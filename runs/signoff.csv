name,figure,value
corr_channel125,bench_channel_msps,40.919
corr_channel125,cell_area_um2,595018
corr_channel125,core_area_um2,1.46581e+06
corr_channel125,die_area_um2,1.48651e+06
corr_channel125,excepted_endpoints,32
corr_channel125,exceptions,6
corr_channel125,hold_slack_ns,0.083104
corr_channel125,multicycles,3
corr_channel125,period_ns,8
corr_channel125,power_mw,11.7423
corr_channel125,setup_slack_ns,0.714449
corr_channel125,synth_cells,29921
corr_channel125,timed_endpoints,24800
corr_channel125,wire_length_um,1.50106e+06
corr_channel64,bench_channel_msps,40.921
corr_channel64,cell_area_um2,594065
corr_channel64,core_area_um2,1.46581e+06
corr_channel64,die_area_um2,1.48651e+06
corr_channel64,excepted_endpoints,0
corr_channel64,exceptions,4
corr_channel64,hold_slack_ns,0.054294
corr_channel64,period_ns,10
corr_channel64,power_mw,12.0683
corr_channel64,setup_slack_ns,1.28696
corr_channel64,synth_cells,29603
corr_channel64,timed_endpoints,24931
corr_channel64,wire_length_um,1.47682e+06
corr_channel64-eco,bench_channel_msps,40.921
corr_channel64-eco,cell_area_um2,594065
corr_channel64-eco,core_area_um2,1.46581e+06
corr_channel64-eco,die_area_um2,1.48651e+06
corr_channel64-eco,excepted_endpoints,0
corr_channel64-eco,exceptions,4
corr_channel64-eco,hold_slack_ns,0.054294
corr_channel64-eco,period_ns,10
corr_channel64-eco,power_mw,12.0685
corr_channel64-eco,setup_slack_ns,1.28698
corr_channel64-eco,synth_cells,29512
corr_channel64-eco,timed_endpoints,24931
corr_channel64-eco,wire_length_um,1.47693e+06
funen_corr125,bench_channel_msps,40.919
funen_corr125,cell_area_um2,271338
funen_corr125,core_area_um2,7.10109e+06
funen_corr125,die_area_um2,7.14658e+06
funen_corr125,excepted_endpoints,246
funen_corr125,exceptions,12
funen_corr125,hold_slack_ns,0.022916
funen_corr125,max_delays_ns,8
funen_corr125,period_ns,8
funen_corr125,power_mw,52.9017
funen_corr125,setup_slack_ns,0.35086
funen_corr125,synth_cells,8945
funen_corr125,timed_endpoints,12121
funen_corr125,wire_length_um,1.20364e+06
funen_corr64,bench_channel_msps,40.921
funen_corr64,cell_area_um2,254979
funen_corr64,core_area_um2,7.10109e+06
funen_corr64,die_area_um2,7.14658e+06
funen_corr64,excepted_endpoints,260
funen_corr64,exceptions,12
funen_corr64,hold_slack_ns,0.057919
funen_corr64,max_delays_ns,10
funen_corr64,period_ns,10
funen_corr64,power_mw,53.2923
funen_corr64,setup_slack_ns,0.972305
funen_corr64,synth_cells,8527
funen_corr64,timed_endpoints,11745
funen_corr64,wire_length_um,1.3145e+06
funen_corr64-eco,bench_channel_msps,40.921
funen_corr64-eco,cell_area_um2,254979
funen_corr64-eco,core_area_um2,7.10109e+06
funen_corr64-eco,die_area_um2,7.14658e+06
funen_corr64-eco,excepted_endpoints,260
funen_corr64-eco,exceptions,12
funen_corr64-eco,hold_slack_ns,0.057919
funen_corr64-eco,max_delays_ns,10
funen_corr64-eco,period_ns,10
funen_corr64-eco,power_mw,53.2923
funen_corr64-eco,setup_slack_ns,0.9723
funen_corr64-eco,synth_cells,8520
funen_corr64-eco,timed_endpoints,11745
funen_corr64-eco,wire_length_um,1.31496e+06
