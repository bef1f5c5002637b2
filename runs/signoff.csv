name,figure,value
fcv_slice,bench_cycles,4359
fcv_slice,bench_pixels_per_cycle,512
fcv_slice,bench_records_per_cycle,1
fcv_slice,bench_steady_end_ns,2763
fcv_slice,bench_steady_start_ns,395
fcv_slice,bench_virus_rows_end_ns,1875.5
fcv_slice,bench_virus_rows_start_ns,1811.5
fcv_slice,cell_area_um2,4418.41
fcv_slice,core_area_um2,7198.55
fcv_slice,die_area_um2,7394.16
fcv_slice,excepted_endpoints,0
fcv_slice,exceptions,4
fcv_slice,hold_slack_ns,0.010486
fcv_slice,period_ns,1
fcv_slice,power_mw,7.51604
fcv_slice,setup_slack_ns,0.041368
fcv_slice,synth_cells,25445
fcv_slice,timed_endpoints,24800
fcv_slice,wire_length_um,152900
fcv_top,bench_cycles,4359
fcv_top,bench_pixels_per_cycle,512
fcv_top,bench_records_per_cycle,1
fcv_top,bench_steady_end_ns,2763
fcv_top,bench_steady_start_ns,395
fcv_top,bench_virus_rows_end_ns,1875.5
fcv_top,bench_virus_rows_start_ns,1811.5
fcv_top,cell_area_um2,4946.41
fcv_top,core_area_um2,75305.9
fcv_top,die_area_um2,78176.9
fcv_top,excepted_endpoints,408
fcv_top,exceptions,29
fcv_top,hold_slack_ns,0.005017
fcv_top,max_delays_ns,11
fcv_top,period_ns,1
fcv_top,power_mw,64.123
fcv_top,setup_slack_ns,0.014485
fcv_top,synth_cells,22501
fcv_top,timed_endpoints,35690
fcv_top,wire_length_um,320550
