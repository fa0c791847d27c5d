name,figure,value
sjf_slice,bench_probe_rows_per_cycle,3.37
sjf_slice,cell_area_um2,2923.55
sjf_slice,core_area_um2,21100.5
sjf_slice,die_area_um2,21732.7
sjf_slice,excepted_endpoints,65
sjf_slice,exceptions,11
sjf_slice,hold_slack_ns,-0.007534
sjf_slice,max_delays_ns,10.833
sjf_slice,period_ns,0.833
sjf_slice,power_mw,60.4479
sjf_slice,setup_slack_ns,0.012532
sjf_slice,synth_cells,18204
sjf_slice,timed_endpoints,13392
sjf_slice,wire_length_um,190833
sjf_top,bench_probe_rows_per_cycle,3.37
sjf_top,cell_area_um2,6275.28
sjf_top,core_area_um2,101069
sjf_top,die_area_um2,102450
sjf_top,excepted_endpoints,156
sjf_top,exceptions,14
sjf_top,hold_slack_ns,0.002394
sjf_top,max_delays_ns,1.233
sjf_top,period_ns,0.833
sjf_top,power_mw,291.891
sjf_top,setup_slack_ns,0.009051
sjf_top,synth_cells,31780
sjf_top,timed_endpoints,33434
sjf_top,wire_length_um,355283
