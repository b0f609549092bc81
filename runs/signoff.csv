name,figure,value
rtt_partition,bench_cycles,4824
rtt_partition,bench_ops_per_cycle,4.009
rtt_partition,cell_area_um2,14190.3
rtt_partition,core_area_um2,43447.2
rtt_partition,die_area_um2,44352.4
rtt_partition,excepted_endpoints,22217
rtt_partition,exceptions,4
rtt_partition,hold_slack_ns,-0.003765
rtt_partition,period_ns,0.66667
rtt_partition,power_mw,85.2686
rtt_partition,setup_slack_ns,0.013275
rtt_partition,synth_cells,68486
rtt_partition,timed_endpoints,91505
rtt_partition,wire_length_um,622086
rtt_top,bench_cycles,4824
rtt_top,bench_ops_per_cycle,4.009
rtt_top,cell_area_um2,9152.84
rtt_top,core_area_um2,307891
rtt_top,die_area_um2,310341
rtt_top,excepted_endpoints,10180
rtt_top,exceptions,6
rtt_top,hold_slack_ns,0.008153
rtt_top,max_delays_ns,0.66667
rtt_top,period_ns,0.66667
rtt_top,power_mw,460.894
rtt_top,setup_slack_ns,0.003638
rtt_top,synth_cells,28711
rtt_top,timed_endpoints,54016
rtt_top,wire_length_um,1.6784e+06
