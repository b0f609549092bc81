name,figure,value
rtt_partition,bench_cycles,4824
rtt_partition,bench_ops_per_cycle,4.009
rtt_partition,cell_area_um2,12706.9
rtt_partition,core_area_um2,43447.2
rtt_partition,die_area_um2,44352.4
rtt_partition,excepted_endpoints,21156
rtt_partition,exceptions,4
rtt_partition,hold_slack_ns,0.006741
rtt_partition,period_ns,0.66667
rtt_partition,power_mw,82.8389
rtt_partition,setup_slack_ns,0.022766
rtt_partition,synth_cells,57246
rtt_partition,timed_endpoints,87421
rtt_partition,wire_length_um,542699
