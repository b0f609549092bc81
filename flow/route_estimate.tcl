# Placed timing on global routes

source $::env(FLOW_DIR)/setup.tcl
load_stage 3_place
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Route on the level's own layers, which at the top leave only M6 and M7 over the partitions, and
# time on the routes. Congestion is reported, not repaired, so that the figure shows it.
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/3_route_congestion.rpt
estimate_parasitics -global_routing
report_stage 3_route_estimate
