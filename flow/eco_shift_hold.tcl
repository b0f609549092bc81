# Hold in shift on the routed wires
#
# The functional constraints hold scan_en low, so its paths to the scan muxes are timed in shift
# alone, which the clock tree stage repairs on estimated wires only. On the partition of cac7a80
# sign-off read the scan_en port into lane SE pins 3.8 ps short of hold at FF in shift, and this
# flow, timing the final layout in shift, 2.5 ps short. A level that gives ECO_SHIFT_HOLD_MARGIN
# repairs hold in shift once more on the ECO's extracted wires, to that margin in ps, and routes
# the nets of the changed cells again; otherwise the ECO's layout stays as it is.
source $::env(FLOW_DIR)/setup.tcl
source tools/pnr_hooks.tcl
if {$::env(MODE) ne "shift"} {
  error "the shift hold repair runs with MODE=shift, not $::env(MODE)"
}
set ::clock_tree_built 1
load_stage 5_3_eco
set_propagated_clock [all_clocks]
set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)
read_extracted $::env(RESULTS_DIR)/5_3_eco.spef

set margin $::env(ECO_SHIFT_HOLD_MARGIN)
set hold [worst_slack -min]
puts "shift hold slack on the routed wires: [format %.2f $hold] ps"
if {$hold >= $margin} {
  puts "shift hold repair not needed at a margin of $margin ps"
  exit
}
set before [cell_places]
set ::touched {}
global_route -start_incremental
repair_timing -hold -hold_margin $margin -setup_margin 0
detailed_placement
route_changed $before
extract_routed $::env(PLATFORM_DIR)/rcx_patterns.rules [expr {!$::env(ECO_REPAIR) || $::env(ECO_ROUTE_FAULTS)}]
write_spef $::env(RESULTS_DIR)/5_3_eco.spef
read_extracted $::env(RESULTS_DIR)/5_3_eco.spef
puts "shift hold slack after the repair: [format %.2f [worst_slack -min]] ps"
save_stage 5_3_eco
