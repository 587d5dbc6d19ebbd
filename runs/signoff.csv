name,figure,value
hdec,bench_cycles,23367
hdec,bench_decode_bytes_per_cycle,6.902
hdec,bench_huffman_bytes_per_cycle,2.112
hdec,bench_lanes,3
hdec,cell_area_um2,13968.1
hdec,core_area_um2,84359.9
hdec,decode_bytes_per_lane_cycle,2.30067
hdec,die_area_um2,86938.8
hdec,excepted_endpoints,1227
hdec,exceptions,20
hdec,hold_slack_ns,-0.032963
hdec,max_delays_ns,1
hdec,period_ns,1
hdec,power_mw,108.191
hdec,setup_slack_ns,-0.027167
hdec,synth_cells,84244
hdec,timed_endpoints,66152
hdec,wire_length_um,890662
