# Detailed routing

source $::env(FLOW_DIR)/setup.tcl
source tools/pnr_hooks.tcl
set ::clock_tree_built 1
load_stage 5_1_grt
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)
route_long_nets
global_route {*}[routing_options global_route] -congestion_report_file $::env(REPORTS_DIR)/5_2_route_congestion.rpt

# Where the level keeps a margin of its limits for detailed routing, repair them once more on
# these routes, which detailed routing follows. They are made anew, and their detours around
# congestion fall on other nets than in the global-route stage. Only the changed nets are routed
# again, because a route made anew moves the detours once more.
if {[info exists ::env(GRT_LIMIT_MARGIN)]} {
  set_dont_use $::env(PLACE_DONT_USE)
  foreach pass {1 2} {
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_limits -case_ports {*}[routing_options repair_limits]
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_2_route_congestion.rpt
  }
  check_placement -verbose
}

# Route in detail on the level's own layers, within the level's time limit if it has one
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1 {*}[routing_options detailed_route]
save_stage 5_route
