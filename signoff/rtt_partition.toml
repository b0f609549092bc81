include = ["signoff/rtt_partition.limits.toml", "signoff/rtt_partition.budgets.toml", "signoff/rtt_partition.power.toml"]
design = "designs/rtt_partition.json"

[files]
synth = "build/rtt_partition/1_synth.v"
def = "build/rtt_partition/6_final.def"
gds = "build/rtt_partition/6_final.gds"

# the kit's view without its power, so that each SRAM counts exactly its 2.5 mW
[[macro]]
name = "fakeram_256x64"
lib = "build/macros/fakeram_256x64.lib"
model = ["tb/models/fakeram_256x64.v"]

# the flow-table macro of the top, which the bench around the partition simulates
[[macro]]
name = "fakeregfile_128x64"
lib = "build/macros/fakeregfile_128x64.lib"
model = ["tb/models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/rtt_partition.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rtt_partition.sdc"]
vars = { MODE = "shift" }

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

# record fields that no operation reads
[[allow]]
what = "unread_input"
names = ["lane_in_record[162]", "lane_in_record[163]", "lane_in_record[165]", "lane_in_record[166]", "lane_in_record[167]", "lane_in_record[168]", "lane_in_record[209]", "lane_in_record[210]", "lane_in_record[211]", "lane_in_record[212]", "lane_in_record[213]", "lane_in_record[214]", "lane_in_record[215]", "lane_in_record[216]"]
reason = "the lane reads only the FIN, SYN and ACK flags (RST, PSH, URG, ECE, CWR and NS are bits 162, 163 and 165 to 168) and the low 24 bits of the timestamp (bits 185 to 208)"

[[allow]]
what = "unread_input"
names = ["csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "the widest partition register, TIMEOUT, holds 23 bits, and the register block saturates a wider write before it forwards it"
