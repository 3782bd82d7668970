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
makalu_l1d_final,bench_accepted_per_kcycle,1000
makalu_l1d_final,bench_cycles,3982
makalu_l1d_final,bench_load_bytes_per_kcycle,16000
makalu_l1d_final,bench_load_latency_array,5
makalu_l1d_final,bench_load_latency_buffer,5
makalu_l1d_final,bench_store_misses_per_kcycle,165
makalu_l1d_final,cell_area_um2,7763.86
makalu_l1d_final,core_area_um2,27789.5
makalu_l1d_final,die_area_um2,29115.1
makalu_l1d_final,excepted_endpoints,0
makalu_l1d_final,exceptions,2
makalu_l1d_final,hold_slack_ns,0.002083
makalu_l1d_final,load_latency_difference,0
makalu_l1d_final,period_ns,1.0416
makalu_l1d_final,power_mw,83.8889
makalu_l1d_final,setup_slack_ns,0.004294
makalu_l1d_final,synth_cells,48298
makalu_l1d_final,timed_endpoints,44286
makalu_l1d_final,wire_length_um,481244
makalu_l1d_final_eco1,bench_accepted_per_kcycle,1000
makalu_l1d_final_eco1,bench_cycles,5472
makalu_l1d_final_eco1,bench_load_bytes_per_kcycle,16000
makalu_l1d_final_eco1,bench_load_latency_array,5
makalu_l1d_final_eco1,bench_load_latency_buffer,5
makalu_l1d_final_eco1,bench_merge_off_accepted_per_kcycle,1000
makalu_l1d_final_eco1,bench_store_misses_per_kcycle,165
makalu_l1d_final_eco1,cell_area_um2,7767.32
makalu_l1d_final_eco1,core_area_um2,27789.5
makalu_l1d_final_eco1,die_area_um2,29115.1
makalu_l1d_final_eco1,excepted_endpoints,0
makalu_l1d_final_eco1,exceptions,2
makalu_l1d_final_eco1,hold_slack_ns,0.001371
makalu_l1d_final_eco1,load_latency_difference,0
makalu_l1d_final_eco1,period_ns,1.0416
makalu_l1d_final_eco1,power_mw,83.8131
makalu_l1d_final_eco1,setup_slack_ns,0.000167
makalu_l1d_final_eco1,synth_cells,48409
makalu_l1d_final_eco1,timed_endpoints,44298
makalu_l1d_final_eco1,wire_length_um,487337
