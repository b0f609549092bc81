# rtt_top settings

# Synthesis; the partition is a black box here and comes from its own layout
SYNTH_VT = LVT RVT
MACROS = fakeregfile_128x64
SYNTH_BLACKBOXES = rtt_partition
DONT_USE_CELLS = DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
BLOCK_LEFS = $(BUILD)/rtt_partition/rtt_partition.lef
BLOCK_LIBS = $(BUILD)/rtt_partition/rtt_partition_ss.lib
export SYNTH_BLACKBOXES

# Floorplan
export CORE_MARGIN = 1.08
export CLUSTER_CHANNEL = 11.952
export SOUTH_BAND = 20.52
# The east strip widens until the outline is 3:2, and never below the 190 um that the estimator
# banks and the sample stations beside them need. It gives way to the die area goal of the
# limits.
export DIE_ASPECT = 1.5
export EAST_STRIP_MIN = 190
export MACRO_HALO = 1.08
# 135.5 M5 pitches, so that the pins of both facing columns lie halfway between M5 tracks
export PIN_CHANNEL = 6.504
export STRIP_SOUTH_GAP = 28.08
# Two channel widths, because the channels of the banks on both sides open into the gap
export BANK_GAP = 12.96
export TAP_DISTANCE = 25
export TAP_ROW_MIN = 5.4
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PIN_LAYER_SOUTH = M5
# Sample pins at twice the parser pins' spacing, which puts them under the estimator banks, and
# the register port and scan pins at the same spacing west of them, under the register block
export SAMPLE_PIN_PITCH = 0.448

# Power grid
export PDN_M5 = 0.12 0.072 5.4
export PDN_M6 = 0.288 0.096 10.8
export PDN_M7 = 0.544 0.128 10.8
export PDN_M8 = 0.48 0.06 1.08 0.54
export PDN_M9 = 1.6 1.0 5.4 5.4
export PDN_PARTITION_MIDDLE = 0.544 0.16
export PDN_M5_M6_CUT_PITCH = 0.058 0.066

# Placement
export PLACE_DENSITY = 0.60
# Crossbar stations 2 of the west lanes spread along the west arm of the horizontal channel, each
# halfway to its west station 3, and those of the east lanes in the vertical channel, each halfway
# between its station 1 and the centre, since the east arm carries the register and sample buses
export STATION_2 = split
# Cell area of the register block's registers over the area of its fence
export REGISTER_FENCE_DENSITY = 0.25
# Every stage that times estimates wires as on the bus layers, which the router gives long nets
export SIGNAL_WIRE_LAYERS = M6 M7
export SETUP_MARGIN = 10
export HOLD_MARGIN = 0
export PLACE_DONT_USE = DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* DFFHQN* DFFLQN*

# Picture; cells are drawn only where a row takes more than a pixel, which the 683 um die needs
# 2,900 pixels for
export IMAGE_WIDTH = 2900

# Clock tree; the flow-table macros join the register tree after it is built
export CLOCK_ROUTING_LAYERS = M4-M7
export CLOCK_WIRE_LAYER = M5
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 40
export CTS_MAX_SKEW = 20
export CTS_DETACHED_MACROS = fakeregfile_128x64
FAST_BLOCK_LIBS = $(BUILD)/rtt_partition/rtt_partition_ff.lib
# The ECO delays the top's clock branches that arrive earlier than the partitions' registers, whose
# mean arrival at SS the partition's view stage writes; the unit is the delay of one buffer on a
# branch's input at SS, in ps, and the limit the boundary registers' skew limit. A leaf with a
# register beyond that limit, less the guard, after the partitions' registers takes the fast cell.
# The guard covers the routing of the swapped cells, which moved a leaf's registers 15 ps later.
export BALANCE_CLOCK = $(BUILD)/rtt_partition/rtt_partition_ss_clock.txt
export BALANCE_BLOCKS = rtt_partition
export BALANCE_BUFFER = BUFx4_ASAP7_75t_L
# A BUFx4 on a branch's input measured 39.6 ps at SS on the routed top; on the layout of a0b4253
# the two that a unit of 20 ps put on the branch of the east strip added 74.5 ps, 44.5 ps for the
# first, which drives the buffer after it, and 30.0 ps for the second, so that the register
# stations there were clocked 34 ps after the partitions' registers and the register-bus hop to
# the partitions missed by 186.9 ps after the ECO. The unit is the measured mean of such a pair.
export BALANCE_UNIT = 35
export BALANCE_LIMIT = 30
export BALANCE_FAST_LEAF = BUFx12f_ASAP7_75t_L
export BALANCE_GUARD = 12
export BALANCE_VIEW = $(BLOCK_LIBS)
BLOCK_GDS = $(BUILD)/rtt_partition/6_final.gds

# Routing and fill
export ROUTE_SETUP_MARGIN = 5
# The first pass routes the top with the few dozen gcells of overflow that its global route leaves
# after the clock tree
export GRT_ALLOW_CONGESTION = 1
# The top routes for at most 40 minutes, which leaves what is still open to the pending list
export ROUTE_TIME_LIMIT = 2400
# Repair limits on the global routes, where the scan enable nets first show their length, without
# the crosstalk cures that no limit asks for and that kept the repair from ending. A fifth of each
# limit is kept for detailed routing.
export GRT_REPAIR_DESIGN = 1
export REPAIR_CROSSTALK = 0
export GRT_LIMIT_MARGIN = 20
# Hold on the global routes is timed with the clock as placed, since those routes overstate the
# tree
export GRT_HOLD_ESTIMATE = placement
# The first setup round on the global routes buffers the late hops anew, in place of the chains of
# small buffers that the repairs of placement and the clock tree left on them
export GRT_REBUFFER = 1
# The ECO repairs hold and setup on the extracted wires of the first route, which still has a few
# hundred violations at the cluster centre, and its detailed route mends them with the new cells
export ECO_HOLD_MARGIN = 2
# The ECO's repair rounds aim at 5 ps of setup slack, because its extraction read a register-bus
# hop 3.7 ps faster than sign-off did on 76ff6ef. The routed repair after them aims at 0 ps.
export ECO_SETUP_MARGIN = 5
# Rounds of repair and routing on the routed wires; a later round runs only where timing still misses
export ECO_ROUNDS = 3
# Those rounds change a few cells at a time. On the layout of a0b4253 the full setup repair of the
# second round put 1,038 buffers and 1,225 resized cells on the register-bus hops to the
# partitions for a gain of 18 ps on global routes, and routing their 5,551 nets again through the
# crowded cluster centre took the routed setup slack from -19.2 ps to -116.3 ps; with -few_cells
# the rounds ended at +1.8 ps.
export ECO_LATER_SETUP_OPTIONS = -few_cells
# Where the rounds above leave a miss, up to three rounds of the place-and-route tool's repair on
# routed wires, each routed and extracted and taken back where it loses; its detailed routes
# together stop after 20 minutes
export ECO_ROUTED_ROUNDS = 3
export ECO_ROUTED_TIME_LIMIT = 1200
export ECO_REPAIR = 1
export ECO_ROUTE_FAULTS = 1
# The ECO repairs slew and capacitance on the extracted wires, where the scan enable tree first
# shows its length, and trims the hold padding of input-port paths with less setup slack than
# the target, in ps
export ECO_REPAIR_LIMITS = 1
# The cell of the ECO's wire split where the driver is no buffer, such as a partition's output
export ECO_SPLIT_BUFFER = BUFx12f_ASAP7_75t_L
export ECO_TRIM_PORT_HOLD = 1
export ECO_PORT_SETUP_TARGET = 30
# The ECO sizes up one step each register whose output slew is over this many ps on a path with
# less setup slack than the second figure, in ps, and does so up to the third figure's times. That
# slack limit takes in the register-bus request stations, which the ECO read with 1 to 12 ps of
# slack on the layout of 76ff6ef. On the layout of eabf033 one step left a request station at
# SDFHx2 with 103 ps of output slew and 149 ps from clock to output, and sign-off read its hop to
# the partition 2 ps short.
export ECO_REGISTER_SLEW = 90
export ECO_REGISTER_SLACK = 30
export ECO_REGISTER_STEPS = 2
export FILL_CELLS = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
export GDS_ALLOW_EMPTY = fakeregfile.*|fakeram.*

# Chip feed for the IR check: flip-chip bumps of 16 um on a 43.2 um grid, VDD and VSS alternating
export BUMP_PITCH = 43.2
export PAD_SIZE = 16

# The last netlist that the flow writes, for the equivalence check and the scan run
export NETLIST_STAGE = 6_final
NETLIST_STEP = final
