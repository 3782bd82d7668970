name,figure,value
makalu_l1d,bench_accepted_per_kcycle,1000
makalu_l1d,bench_cycles,2304
makalu_l1d,bench_load_bytes_per_kcycle,16000
makalu_l1d,bench_load_latency_array,5
makalu_l1d,bench_load_latency_buffer,5
makalu_l1d,cell_area_um2,7317.7
makalu_l1d,core_area_um2,27789.5
makalu_l1d,die_area_um2,29115.1
makalu_l1d,excepted_endpoints,0
makalu_l1d,exceptions,2
makalu_l1d,hold_slack_ns,0.002905
makalu_l1d,load_latency_difference,0
makalu_l1d,period_ns,1.0416
makalu_l1d,power_mw,86.0061
makalu_l1d,setup_slack_ns,0.009946
makalu_l1d,synth_cells,46290
makalu_l1d,timed_endpoints,42474
makalu_l1d,wire_length_um,467830
