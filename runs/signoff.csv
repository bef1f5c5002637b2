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
