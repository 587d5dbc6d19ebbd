name,figure,value
hdec,bench_coded_shared_bank_bytes_per_cycle,6.984
hdec,bench_coded_workload_bytes_per_cycle,6.984
hdec,bench_cycles,150535
hdec,bench_decode_bytes_per_cycle,6.158
hdec,bench_huffman_bytes_per_cycle,2.694
hdec,bench_huffman_fifth_connection_bytes_per_cycle,2.792
hdec,bench_huffman_pairs_bytes_per_cycle,3.038
hdec,bench_lanes,3
hdec,bench_shared_bank_bytes_per_cycle,7.858
hdec,bench_spec_workload_bytes_per_cycle,6.158
hdec,bench_sustained_bytes_per_cycle,6.371
hdec,bench_sustained_shared_bank_bytes_per_cycle,6.603
hdec,bench_workload_bytes_per_cycle,7.841
hdec,cell_area_um2,17443.4
hdec,core_area_um2,90049.2
hdec,decode_bytes_per_lane_cycle,2.05267
hdec,die_area_um2,92714.3
hdec,excepted_endpoints,5696
hdec,exceptions,22
hdec,hold_slack_ns,0.005525
hdec,huffman_bytes_per_lane_cycle,0.898
hdec,max_delays_ns,11
hdec,period_ns,1
hdec,power_mw,115.641
hdec,setup_slack_ns,0.005921
hdec,synth_cells,96562
hdec,timed_endpoints,84594
hdec,wire_length_um,1.04824e+06
