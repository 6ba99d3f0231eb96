name,figure,value
remosaic,bench_cycles,408800
remosaic,bench_lag_cycles,61648
remosaic,bench_pixels_per_kcycle,1000
remosaic,cell_area_um2,5531.78
remosaic,core_area_um2,122591
remosaic,die_area_um2,122591
remosaic,excepted_endpoints,388
remosaic,exceptions,10
remosaic,hold_slack_ns,0.008431
remosaic,max_delays_ns,10.833
remosaic,period_ns,0.833
remosaic,power_mw,70.7482
remosaic,setup_slack_ns,0.055259
remosaic,synth_cells,29465
remosaic,timed_endpoints,29272
remosaic,wire_length_um,309429
remosaic-trial,bench_cycles,408800
remosaic-trial,bench_lag_cycles,61648
remosaic-trial,bench_pixels_per_kcycle,1000
remosaic-trial,cell_area_um2,5531.78
remosaic-trial,core_area_um2,122591
remosaic-trial,die_area_um2,122591
remosaic-trial,excepted_endpoints,388
remosaic-trial,exceptions,10
remosaic-trial,hold_slack_ns,0.008431
remosaic-trial,max_delays_ns,10.833
remosaic-trial,period_ns,0.833
remosaic-trial,power_mw,70.7487
remosaic-trial,setup_slack_ns,0.055261
remosaic-trial,synth_cells,29220
remosaic-trial,timed_endpoints,29274
remosaic-trial,wire_length_um,309571
