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
# banks and the sample stations beside them need
export DIE_ASPECT = 1.5
export EAST_STRIP_MIN = 190
export MACRO_HALO = 1.08
export PIN_CHANNEL = 6.48
export STRIP_SOUTH_GAP = 28.08
# Two channel widths, because the channels of the banks on both sides open into the gap
export BANK_GAP = 12.96
export TAP_DISTANCE = 25
export TAP_ROW_MIN = 5.4
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PIN_LAYER_SOUTH = M5

# Power grid
export PDN_M5 = 0.12 0.072 5.4
export PDN_M6 = 0.288 0.096 10.8
export PDN_M7 = 0.544 0.128 10.8
export PDN_M8 = 1.6 1.0 21.6
export PDN_M9 = 1.6 1.0 21.6

# Placement
export PLACE_DENSITY = 0.60
export SETUP_MARGIN = 10
export PLACE_DONT_USE = DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* DFFHQN* DFFLQN*

# Picture; cells are drawn only where a row takes more than a pixel, which the 683 um die needs
# 2,900 pixels for
export IMAGE_WIDTH = 2900
