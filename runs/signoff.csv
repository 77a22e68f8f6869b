name,figure,value
pht_shard,bench_cycles,7775
pht_shard,bench_frame_wait_answered,49
pht_shard,bench_frame_wait_last_response,1216
pht_shard,bench_ops_per_kcycle,1000
pht_shard,cell_area_um2,4608.21
pht_shard,core_area_um2,18917.8
pht_shard,die_area_um2,19537.2
pht_shard,excepted_endpoints,1774
pht_shard,exceptions,11
pht_shard,hold_slack_ns,0.006505
pht_shard,max_delays_ns,11
pht_shard,period_ns,1
pht_shard,power_mw,32.5431
pht_shard,setup_slack_ns,0.001127
pht_shard,synth_cells,28271
pht_shard,timed_endpoints,28830
pht_shard,wire_length_um,372234
pht_top,bench_cycles,7775
pht_top,bench_frame_wait_answered,49
pht_top,bench_frame_wait_last_response,1216
pht_top,bench_ops_per_kcycle,1000
pht_top,cell_area_um2,7875.15
pht_top,core_area_um2,131789
pht_top,die_area_um2,132291
pht_top,excepted_endpoints,2830
pht_top,exceptions,11
pht_top,hold_slack_ns,0.003445
pht_top,max_delays_ns,11
pht_top,period_ns,1
pht_top,power_mw,153.512
pht_top,setup_slack_ns,0.011717
pht_top,synth_cells,45170
pht_top,timed_endpoints,66940
pht_top,wire_length_um,358938
