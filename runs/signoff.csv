name,figure,value
fcv_slice,bench_cycles,4359
fcv_slice,bench_pixels_per_cycle,512
fcv_slice,bench_records_per_cycle,1
fcv_slice,bench_steady_end_ns,2763
fcv_slice,bench_steady_start_ns,395
fcv_slice,cell_area_um2,4621.57
fcv_slice,core_area_um2,6941.71
fcv_slice,die_area_um2,7133.82
fcv_slice,excepted_endpoints,0
fcv_slice,exceptions,4
fcv_slice,hold_slack_ns,0.007269
fcv_slice,period_ns,1
fcv_slice,power_mw,5.9535
fcv_slice,setup_slack_ns,0.050204
fcv_slice,synth_cells,25445
fcv_slice,timed_endpoints,24800
fcv_slice,wire_length_um,142289
fcv_top,bench_cycles,4359
fcv_top,bench_pixels_per_cycle,512
fcv_top,bench_records_per_cycle,1
fcv_top,bench_steady_end_ns,2763
fcv_top,bench_steady_start_ns,395
fcv_top,cell_area_um2,4825.79
fcv_top,core_area_um2,73221.1
fcv_top,die_area_um2,76047.8
fcv_top,excepted_endpoints,406
fcv_top,exceptions,29
fcv_top,hold_slack_ns,-0.009127
fcv_top,max_delays_ns,11
fcv_top,period_ns,1
fcv_top,power_mw,51.824
fcv_top,setup_slack_ns,-0.006245
fcv_top,synth_cells,22968
fcv_top,timed_endpoints,35686
fcv_top,wire_length_um,325596
