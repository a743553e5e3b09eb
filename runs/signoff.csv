name,figure,value
ldm_engine,bench_anchor_drops,0
ldm_engine,bench_cycles,7502
ldm_engine,bench_dense_anchors,1328
ldm_engine,bench_dense_anchors_looked_up,510
ldm_engine,bench_dense_in_bytes_per_cycle,7.34
ldm_engine,bench_dense_lanes_cycles,11311
ldm_engine,bench_dense_long_anchors,1328
ldm_engine,bench_dense_long_anchors_looked_up,226
ldm_engine,bench_dense_long_in_bytes_per_cycle,7.34
ldm_engine,bench_dense_long_model_records,713
ldm_engine,bench_dense_long_records,95
ldm_engine,bench_dense_long_records_per_kilocycle,14.7
ldm_engine,bench_dense_model_records,713
ldm_engine,bench_dense_records,175
ldm_engine,bench_dense_records_per_kilocycle,33.7
ldm_engine,bench_in_bytes_per_cycle,31.97
ldm_engine,bench_mbist_cycles,4495
ldm_engine,bench_read_port_use,0.227
ldm_engine,bench_reads_after_recent_write,6
ldm_engine,bench_repeated_bytes_per_cycle,8
ldm_engine,bench_rready_low_cycles,74
ldm_engine,bench_split_candidate_reads,22
ldm_engine,bench_switch_cycles_max,6879
ldm_engine,bench_switch_cycles_mean,3204
ldm_engine,cell_area_um2,16489.4
ldm_engine,core_area_um2,41919.2
ldm_engine,die_area_um2,42816.2
ldm_engine,excepted_endpoints,0
ldm_engine,exceptions,6
ldm_engine,hold_slack_ns,0.007482
ldm_engine,period_ns,0.7407
ldm_engine,power_mw,119.159
ldm_engine,setup_slack_ns,0.018223
ldm_engine,synth_cells,85554
ldm_engine,timed_endpoints,140052
ldm_engine,wire_length_um,1.13991e+06
skerry_ldm,bench_anchor_drops,0
skerry_ldm,bench_cycles,7502
skerry_ldm,bench_dense_anchors,1328
skerry_ldm,bench_dense_anchors_looked_up,510
skerry_ldm,bench_dense_in_bytes_per_cycle,7.34
skerry_ldm,bench_dense_lanes_cycles,11311
skerry_ldm,bench_dense_long_anchors,1328
skerry_ldm,bench_dense_long_anchors_looked_up,226
skerry_ldm,bench_dense_long_in_bytes_per_cycle,7.34
skerry_ldm,bench_dense_long_model_records,713
skerry_ldm,bench_dense_long_records,95
skerry_ldm,bench_dense_long_records_per_kilocycle,14.7
skerry_ldm,bench_dense_model_records,713
skerry_ldm,bench_dense_records,175
skerry_ldm,bench_dense_records_per_kilocycle,33.7
skerry_ldm,bench_in_bytes_per_cycle,31.97
skerry_ldm,bench_mbist_cycles,4495
skerry_ldm,bench_read_port_use,0.227
skerry_ldm,bench_reads_after_recent_write,6
skerry_ldm,bench_repeated_bytes_per_cycle,8
skerry_ldm,bench_rready_low_cycles,74
skerry_ldm,bench_split_candidate_reads,22
skerry_ldm,bench_switch_cycles_max,6879
skerry_ldm,bench_switch_cycles_mean,3204
skerry_ldm,cell_area_um2,9554.24
skerry_ldm,core_area_um2,332932
skerry_ldm,die_area_um2,345871
skerry_ldm,excepted_endpoints,300
skerry_ldm,exceptions,14
skerry_ldm,hold_slack_ns,0.002445
skerry_ldm,max_delays_ns,10.7407
skerry_ldm,period_ns,0.7407
skerry_ldm,power_mw,573.95
skerry_ldm,setup_slack_ns,0.001504
skerry_ldm,synth_cells,43771
skerry_ldm,timed_endpoints,77212
skerry_ldm,wire_length_um,1.43408e+06
