include = ["signoff/rtt_top.limits.toml", "signoff/rtt_top.power.toml"]
design = "designs/rtt_top.json"

[files]
synth = "build/rtt_top/1_synth.v"
def = "build/rtt_top/6_final.def"
gds = "build/rtt_top/6_final.gds"

# the kit's view without its power, so that each SRAM counts exactly its 2.5 mW
[[macro]]
name = "fakeram_256x64"
lib = "build/macros/fakeram_256x64.lib"
model = ["tb/models/fakeram_256x64.v"]

# the hardened partition, with the views its own flow writes
[[macro]]
name = "rtt_partition"
lef = "build/rtt_partition/rtt_partition.lef"
gds = "build/rtt_partition/6_final.gds"
lib = { slow = "build/rtt_partition/rtt_partition_ss.lib", typical = "build/rtt_partition/rtt_partition_tt.lib", fast = "build/rtt_partition/rtt_partition_ff.lib" }

[[macro]]
name = "fakeregfile_128x64"
lib = "build/macros/fakeregfile_128x64.lib"
model = ["tb/models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/rtt_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rtt_top.sdc"]
vars = { MODE = "shift" }

# the asynchronous reset input
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is an outside pin, synchronized by two flip-flops before the reset tree"

# the same input while the chains shift
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "rst_n passes the same two-flop synchronizer in shift as in functional mode"

# scan ports exist in the RTL with outputs tied low; the layout stitches the chains between them
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location during placement, so scan_out carries the last flop of its chain instead of the tie"

# lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a chain passes from one clock branch to another through a lockup latch, transparent low and clocked by the launching flop's clock, which feeds only the next flop's scan input"
