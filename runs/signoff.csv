name,figure,value
hdec,bench_cycles,23367
hdec,bench_decode_bytes_per_cycle,6.902
hdec,bench_huffman_bytes_per_cycle,2.112
hdec,bench_lanes,3
hdec,cell_area_um2,14327.2
hdec,core_area_um2,90049.2
hdec,decode_bytes_per_lane_cycle,2.30067
hdec,die_area_um2,92714.3
hdec,excepted_endpoints,1233
hdec,exceptions,20
hdec,hold_slack_ns,0.012059
hdec,max_delays_ns,1
hdec,period_ns,1
hdec,power_mw,108.259
hdec,setup_slack_ns,0.010723
hdec,synth_cells,84244
hdec,timed_endpoints,66204
hdec,wire_length_um,858301
