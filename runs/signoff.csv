name,figure,value
ise_slice,bench_lanes,3
ise_slice,bench_re_rate_mps,4424.8
ise_slice,cell_area_um2,7594.79
ise_slice,core_area_um2,23934.5
ise_slice,die_area_um2,24681
ise_slice,excepted_endpoints,0
ise_slice,exceptions,9
ise_slice,hold_slack_ns,0.007339
ise_slice,period_ns,0.6779
ise_slice,power_mw,68.4565
ise_slice,re_per_lane_cycle,0.999887
ise_slice,setup_slack_ns,0.029088
ise_slice,synth_cells,40851
ise_slice,timed_endpoints,90672
ise_slice,wire_length_um,293497
ise_top,bench_re_rate_mps,4425
ise_top,bench_workload_end_ns,7058
ise_top,bench_workload_start_ns,278
ise_top,cell_area_um2,6392.44
ise_top,core_area_um2,154446
ise_top,die_area_um2,267679
ise_top,excepted_endpoints,656
ise_top,exceptions,19
ise_top,hold_slack_ns,0.000667
ise_top,max_delays_ns,30.6779
ise_top,period_ns,0.6779
ise_top,power_mw,578.985
ise_top,setup_slack_ns,0.004848
ise_top,synth_cells,29416
ise_top,timed_endpoints,83344
ise_top,wire_length_um,820057
