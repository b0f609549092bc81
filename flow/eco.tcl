# Timing ECO on the routed layout

source $::env(FLOW_DIR)/setup.tcl
source tools/pnr_hooks.tcl
set ::clock_tree_built 1
load_stage 5_route
set_propagated_clock [all_clocks]
set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)
route_long_nets
set block [ord::get_db_block]

# Time on the extracted wires, as sign-off does
proc time_extracted {name} {
  extract_routed $::env(PLATFORM_DIR)/rcx_patterns.rules [expr {!$::env(ECO_REPAIR) || ([info exists ::env(ECO_ALLOW_FAULTS)] && $::env(ECO_ALLOW_FAULTS))}]
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
  report_stage $name
}
# A level whose route is not clean yet keeps its routes as they are
if {!$::env(ECO_REPAIR)} {
  save_stage 5_3_eco
  exit
}
time_extracted 5_3_eco_before

# Note where every cell stands, so that the nets of new, resized and moved cells can be routed again
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Repair hold, then setup, on the extracted wires
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0
repair_timing -setup -setup_margin 0
detailed_placement

# Take the wires off every net that touches a changed cell, and route those nets again
set changed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [dict values $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "routing [dict size $changed_nets] nets of changed cells again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_3_eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1 {*}[routing_options detailed_route]

time_extracted 5_3_eco
save_stage 5_3_eco
