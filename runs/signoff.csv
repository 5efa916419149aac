name,figure,value
upp_shard,bench_dispatch_stall_cycles,0
upp_shard,bench_event_interval_cycles,16
upp_shard,bench_keys_at_first_reject,15682
upp_shard,bench_latency_cycles,10
upp_shard,bench_lookups_per_cycle,2
upp_shard,cell_area_um2,4566.98
upp_shard,core_area_um2,27172.5
upp_shard,die_area_um2,27597
upp_shard,excepted_endpoints,0
upp_shard,exceptions,2
upp_shard,hold_slack_ns,0.005462
upp_shard,period_ns,1
upp_shard,power_mw,67.4756
upp_shard,setup_slack_ns,0.012205
upp_shard,synth_cells,23927
upp_shard,timed_endpoints,23914
upp_shard,wire_length_um,325077
upp_top,bench_dispatch_stall_cycles,0
upp_top,bench_event_interval_cycles,16
upp_top,bench_keys_at_first_reject,15682
upp_top,bench_latency_cycles,10
upp_top,bench_lookups_per_cycle,2
upp_top,cell_area_um2,6190.81
upp_top,core_area_um2,327155
upp_top,die_area_um2,329787
upp_top,die_aspect,2.02677
upp_top,excepted_endpoints,2416
upp_top,exceptions,8
upp_top,hold_slack_ns,0.008098
upp_top,max_delays_ns,1
upp_top,period_ns,1
upp_top,power_mw,554.948
upp_top,setup_slack_ns,0
upp_top,synth_cells,30688
upp_top,timed_endpoints,28630
upp_top,wire_length_um,965978
