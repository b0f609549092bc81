# rtt_partition clock tree

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_LIB)/clock.tcl
load_stage 3_place
set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)

# Estimate the tree's wires on the clock layer. The platform's clock value is close to M2 and
# about 2.7 times the resistance of M5.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Build the register tree without the SRAMs, which the tree builder would put on a macro tree of
# its own and clock well ahead of the registers they talk to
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

# Delay the whole tree at its root, in whole buffers, to the insertion that the top's tree is
# balanced to. The top's tree builder places the partitions' clock pins by their views only
# roughly, so a shallower partition tree clocks its port registers early against the top's: one
# 32 ps shallower here (21 ps as routed) left the register bus into the partitions 25 ps short of
# setup after the top's ECO.
set times [lmap pin [all_registers -clock_pins] { clock_arrival $pin ss }]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set buffers [expr {max(0, int(round(($::env(CLOCK_INSERTION) - $mean) / $::env(CLOCK_DELAY_UNIT))))}]
puts [format "registers clocked at %.1f ps at SS on average, against %s ps: %d buffer(s) at the root" \
  $mean $::env(CLOCK_INSERTION) $buffers]
set port_net [[[ord::get_db_block] findBTerm clk] getNet]
for {set i 0} {$i < $buffers} {incr i} {
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set root [[lindex [$port_net getITerms] 0] getInst]
  lassign [$root getLocation] x y
  set microns [[ord::get_db_tech] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -load_pins $loads -buffer_name clock_root_delay \
    -net_name clock_root_delay_net -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]]
}
if {$buffers} {
  detailed_placement
  estimate_parasitics -placement
}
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
