name,figure,value
remosaic,bench_cycles,408800
remosaic,bench_lag_cycles,61648
remosaic,bench_pixels_per_kcycle,1000
remosaic,cell_area_um2,5383.59
remosaic,core_area_um2,122591
remosaic,die_area_um2,122591
remosaic,excepted_endpoints,388
remosaic,exceptions,10
remosaic,hold_slack_ns,0.008466
remosaic,max_delays_ns,10.833
remosaic,period_ns,0.833
remosaic,power_mw,69.8476
remosaic,setup_slack_ns,0.059762
remosaic,synth_cells,29465
remosaic,timed_endpoints,29076
remosaic,wire_length_um,306708
