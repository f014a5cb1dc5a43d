name,figure,value
lane,bench_cycles,7088
lane,bench_lane_fma_per_cycle,2.854
lane,bench_workload_from_ns,599.375
lane,bench_workload_to_ns,5136.88
lane,cell_area_um2,5492.87
lane,core_area_um2,12789.6
lane,die_area_um2,13040.4
lane,excepted_endpoints,0
lane,exceptions,1
lane,hold_slack_ns,0.007861
lane,period_ns,1.25
lane,power_mw,44.9823
lane,setup_slack_ns,0.039607
lane,synth_cells,29457
lane,timed_endpoints,28054
lane,wire_length_um,322606
quad,bench_bf16_fma_per_cycle,22.985
quad,bench_chain_edges_per_fma,5
quad,bench_conflict_bank_fma_per_cycle,10.566
quad,bench_conflict_pair_fma_per_cycle,11.667
quad,bench_conflict_phase_fma_per_cycle,11.664
quad,bench_cycles,7088
quad,bench_first_after_link,12
quad,bench_first_after_reset,12
quad,bench_fma_per_cycle,11.416
quad,bench_fma_per_cycle_half_rate,11.768
quad,bench_fma_per_cycle_short_distance,8.21
quad,bench_fma_pipes,3
quad,bench_lat_bank_to_operand,1
quad,bench_lat_credit_to_store_valid,3
quad,bench_lat_fma_forward,5
quad,bench_lat_fma_store_path,26
quad,bench_lat_load_store_path,18
quad,bench_lat_load_store_worst,18
quad,bench_lat_load_to_bank_write,6
quad,bench_lat_store_path,13
quad,bench_load_lines_per_cycle,0.952
quad,bench_load_lines_per_cycle_bf16,0.955
quad,bench_load_lines_per_cycle_half_rate,0.49
quad,bench_load_lines_per_cycle_short_distance,0.648
quad,bench_stall_cycles,104
quad,bench_store_lines_per_cycle,0.951
quad,bench_store_lines_per_cycle_bf16,0.957
quad,bench_store_lines_per_cycle_half_rate,0.489
quad,bench_store_lines_per_cycle_short_distance,0.732
quad,bench_workload_from_ns,599.375
quad,bench_workload_to_ns,5136.88
quad,cell_area_um2,7618.56
quad,core_area_um2,75442.8
quad,die_area_um2,75797.6
quad,excepted_endpoints,16508
quad,exceptions,9
quad,hold_slack_ns,0.010841
quad,max_delays_ns,13.25
quad,period_ns,1.25
quad,power_mw,247.473
quad,setup_slack_ns,0.028315
quad,sustained_fma_margin,0.416
quad,synth_cells,40767
quad,timed_endpoints,35572
quad,wire_length_um,389076
