# rtt_top placement

source $::env(FLOW_DIR)/setup.tcl
load_stage 2_3_scan
set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Place for wire length first; scan chains are stitched from this placement
global_placement -density $::env(PLACE_DENSITY)
save_stage 3_1_place_gp

# Place the stations and port registers by design and hold them, because the placer bunches a
# pipeline of stations along its shortest wire
source $::env(FLOW_DIR)/stations.tcl

# Stitch the scan chains once the stations stand, because most flops of the top are stations and
# the station placement reads what each flop drives
source $::env(FLOW_LIB)/scan.tcl
stitch_scan_chains 8 $::env(RESULTS_DIR)/3_scan_chains.txt

# Place again for timing
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)
estimate_parasitics -placement
report_stage 3_2_place_gp_timing

# Put a buffer on every port, so that no port pin meets logic directly, then repair limits,
# including the scan enable that case analysis holds in functional mode
buffer_ports
repair_design -case_ports
detailed_placement

# Repair setup in two passes; hold waits for the clock tree. The first pass starts from the large
# miss of unrepaired long wires, takes the target as out of reach and stops early.
foreach pass {1 2} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  detailed_placement
}
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
