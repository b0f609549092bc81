# rtt_partition settings

# Synthesis
SYNTH_VT = LVT RVT
MACROS = fakeram_256x64
SYNTH_BLACKBOXES =
DONT_USE_CELLS = DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
export SYNTH_BLACKBOXES
export LVT_INSTANCES = *u_mix_line.*

# Floorplan. The core side is the one sized at RTL freeze from 63% starting utilization, and the
# outline stays there: the later mend of the shard time and of repeated ACKs added cells, which now
# start at a higher utilization in the same core.
export CORE_UTILIZATION = 63
export CORE_SIDE = 208.44
export CORE_MARGIN = 1.08
export MACRO_HALO = 1.08
export PIN_CHANNEL = 6.48
export BAND_OFFSET = 6.48
# Two channel widths, because the channels of the bands on both sides open into the street
export BAND_STREET = 12.96
export TAP_GAP = 14.04
export TAP_DISTANCE = 25
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export PIN_LAYER_NORTH = M5
export PIN_LAYER_EAST = M4

# Power grid
export PDN_STRAP_LAYER = M5
export PDN_STRAP_WIDTH = 0.12
export PDN_STRAP_SPACING = 0.072
export PDN_STRAP_PITCH = 5.4

# Placement
export PLACE_DENSITY = 0.70
export SETUP_MARGIN = 10
# Flat timing reads hold inside a block a few ps worse than the block alone
export HOLD_MARGIN = 6
export PLACE_DONT_USE = DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* DFFHQN* DFFLQN*

# Picture
export IMAGE_WIDTH = 1400

# Clock tree; the SRAMs join the register tree after it is built
export CLOCK_ROUTING_LAYERS = M4-M5
export CLOCK_WIRE_LAYER = M5
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 40
export CTS_MAX_SKEW = 20
export CTS_DETACHED_MACROS = fakeram_256x64
# Mean register insertion at SS on the tree stage's estimated wires that the top is balanced to,
# that of the partition of release 1.2, and the buffer that delays the root towards it
export CLOCK_INSERTION = 372
export CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export CLOCK_DELAY_UNIT = 25

# Routing and fill
export ROUTE_SETUP_MARGIN = 5
export GRT_ALLOW_CONGESTION = 0
export ROUTE_TIME_LIMIT = 0
export GRT_REPAIR_DESIGN = 1
export GRT_HOLD_ESTIMATE = global
export GRT_REBUFFER = 0
export ECO_HOLD_MARGIN = 2
export ECO_SETUP_MARGIN = 0
# Rounds of repair and routing on the routed wires; a later round runs only where timing still misses
export ECO_ROUNDS = 1
# The partition meets timing after its first round, so it takes no repair rounds on routed wires
export ECO_ROUTED_ROUNDS = 0
export ECO_ROUTED_TIME_LIMIT = 0
export ECO_REPAIR = 1
export ECO_ROUTE_FAULTS = 0
export ECO_REPAIR_LIMITS = 0
export ECO_TRIM_PORT_HOLD = 0
export ECO_PORT_SETUP_TARGET = 0
# Hold in shift is repaired once more on the ECO's extracted wires, to this margin in ps
export ECO_SHIFT_HOLD_MARGIN = 8
export FILL_CELLS = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
export GDS_ALLOW_EMPTY = fakeram.*

# Supply feed for the IR check: the top's M6 straps cross the M5 straps every 10.8 um
export TOP_STRAP_PITCH = 10.8

# The last netlist that the flow writes, for the equivalence check and the scan run
export NETLIST_STAGE = 6_final
NETLIST_STEP = final
