name,figure,value
remosaic,bench_cycles,408800
remosaic,bench_lag_cycles,61648
remosaic,bench_pixels_per_kcycle,1000
remosaic,cell_area_um2,5199.37
remosaic,core_area_um2,122591
remosaic,die_area_um2,122591
remosaic,excepted_endpoints,388
remosaic,exceptions,10
remosaic,hold_slack_ns,0.007506
remosaic,max_delays_ns,10.833
remosaic,period_ns,0.833
remosaic,power_mw,69.6852
remosaic,setup_slack_ns,0.089911
remosaic,synth_cells,28950
remosaic,timed_endpoints,29006
remosaic,wire_length_um,275548
remosaic-trial,bench_cycles,408800
remosaic-trial,bench_lag_cycles,61648
remosaic-trial,bench_pixels_per_kcycle,1000
remosaic-trial,cell_area_um2,5228.29
remosaic-trial,core_area_um2,122591
remosaic-trial,die_area_um2,122591
remosaic-trial,excepted_endpoints,388
remosaic-trial,exceptions,10
remosaic-trial,hold_slack_ns,0.008695
remosaic-trial,max_delays_ns,10.833
remosaic-trial,period_ns,0.833
remosaic-trial,power_mw,69.7581
remosaic-trial,setup_slack_ns,0.047265
remosaic-trial,synth_cells,29332
remosaic-trial,timed_endpoints,29356
remosaic-trial,wire_length_um,279291
