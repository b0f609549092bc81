# rtt_partition settings

# Synthesis
SYNTH_VT = LVT RVT
MACROS = fakeram_256x64
SYNTH_BLACKBOXES =
DONT_USE_CELLS = DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
export SYNTH_BLACKBOXES
export LVT_INSTANCES = *u_mix_line.*

# Floorplan
export CORE_UTILIZATION = 63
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
export HOLD_MARGIN = 0
export PLACE_DONT_USE = DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* DFFHQN* DFFLQN*

# Picture
export IMAGE_WIDTH = 1400
