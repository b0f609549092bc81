# Ashtabula-RTT top: parser stations, crossbar, estimator and register block around four partitions
kind = "block"
kit = "asap7"

# planned size of this level's own logic: twice the estimate of 35,000 cells
cells = 70000

# core clock in functional mode: 1.5 GHz
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.66667
uncertainty_ns = [0.008, 0.020]

# the same clock during scan shift: 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# parser bus: 40% of the cycle is used outside
[[timing.port]]
name = ["parser_*"]
modes = ["func"]
input_ns = [0.0, 0.267]

# samples to the exporter
[[timing.port]]
name = ["sample_*"]
modes = ["func"]
output_ns = [0.0, 0.300]

# register port, each way
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

# any other clocked port in functional mode, such as a scan output, keeps half a cycle outside
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

# tester side of scan shift: 40% of the 10 ns cycle each way
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# neighbours: a mid-size buffer drives each input, and each output sees about 50 um of wire and a gate
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# sustained workload: four operations per cycle, one per shard
[[goal]]
figure = "bench_ops_per_cycle"
min = 4.0

# outline at RTL freeze: the 2 x 2 cluster, the south band and the east strip at about 3:2
[[goal]]
figure = "die_area_um2"
max = 310400

# static drop: this level's share of the 3% limit, from the bumps to each partition's supply pins with all four partitions loaded; each partition takes the other 1%
[limits]
ir_drop_pct = 2.0

# every SRAM is taken as 2.5 mW; those inside the partitions count in the partitions' own runs
[power]
macro_mw.fakeregfile_128x64 = 2.5

# the top routes signals up to M7, over the partitions too
[routing]
top_layer = "M7"
