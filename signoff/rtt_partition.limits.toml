# Ashtabula-RTT partition: one lane and one shard, hardened, four identical copies
kind = "block"
kit = "asap7"

# planned size: twice the estimate of 50,000 cells for one lane and one shard at STAGES = 4
cells = 100000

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

# outline at RTL freeze: the near-square partition at 63% starting utilization
[[goal]]
figure = "die_area_um2"
max = 44400

# static drop: this level's share of the 3% limit; the top, which carries all four partitions' current, takes the other 2%
[limits]
ir_drop_pct = 1.0

# every SRAM is taken as 2.5 mW
[power]
macro_mw.fakeram_256x64 = 2.5

# the partition routes M1 to M5; M6 and M7 above it belong to the top
[routing]
top_layer = "M5"
top_supply_layer = "M5"
