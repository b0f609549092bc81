# rtt_top clock tree

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_LIB)/clock.tcl
load_stage 3_place
set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)
route_long_nets

# Estimate the tree's wires on the clock layer. The platform's clock value is close to M2 and
# about 2.7 times the resistance of M5.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Build one tree from the clock pin on the south edge to the registers and the partitions' clock
# pins, which meet at the cluster centre. The partitions count with the insertion delay of their
# timing views, so the top's registers are clocked as late as the partitions' own. The flow-table
# macros join the register tree after it is built, because the tree builder would put them on
# the partitions' branch.
set rams [detach_macro_clocks $::env(CTS_DETACHED_MACROS)]
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -max_skew $::env(CTS_MAX_SKEW)
hang_macro_clocks $rams
detailed_placement

# Time the tree, and let the port budgets follow it
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $::env(REPORTS_DIR)/4_1_cts_skew.rpt
report_stage 4_1_cts_tree

# Repair limits and setup, then hold at both corners without giving up setup
repair_design -case_ports
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew >> $::env(REPORTS_DIR)/4_1_cts_skew.rpt
report_stage 4_1_cts
save_stage 4_1_cts
