# Detailed routing

source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_stage 5_1_grt
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)
global_route {*}[routing_options global_route] -congestion_report_file $::env(REPORTS_DIR)/5_2_route_congestion.rpt

# Route in detail on the level's own layers, within the level's time limit if it has one
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1 {*}[routing_options detailed_route]
save_stage 5_route
