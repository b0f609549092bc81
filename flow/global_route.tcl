# Global routing and repair

source $::env(FLOW_DIR)/setup.tcl
source tools/pnr_hooks.tcl
set ::clock_tree_built 1
load_stage 4_cts
set_propagated_clock [all_clocks]
set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)
route_long_nets

# Route globally and stop on any overflow, since detailed routing of an overfull die does not end,
# unless the level's settings accept what is left
global_route {*}[routing_options global_route] -congestion_report_file $::env(REPORTS_DIR)/5_1_grt_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair

# Take out the repeaters that earlier repairs strung along the late hops, where each round of
# repair added a few small buffers behind the last ones, so that the setup repair buffers each such
# hop anew on its global route. Hold buffers and the paths from and to ports stay.
proc remove_hop_buffers {} {
  set names {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    if {[get_property [get_property $path startpoint] is_port] || [get_property [get_property $path endpoint] is_port]} continue
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} continue
      set name [get_full_name $cell]
      if {[string match BUF* [get_property $cell ref_name]] && ![string match hold* $name]} {
        dict set names $name 1
      }
    }
  }
  puts "removing [dict size $names] buffers on late hops"
  if {[dict size $names]} {
    remove_buffers {*}[dict keys $names]
  }
}

# Repair limits and setup on the global routes, then hold, each followed by routing the changed
# nets again. Hold buffers and their routes can cost setup, so setup is repaired once more.
proc repair_round {kind} {
  global_route -start_incremental
  switch $kind {
    rebuffer -
    setup {
      if {$kind eq "rebuffer"} {
        remove_hop_buffers
      }
      if {$::env(GRT_REPAIR_DESIGN)} {
        repair_limits -case_ports {*}[routing_options repair_limits]
      }
      repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
    }
    hold {
      # The top's global routes give its clock nets about 70% more capacitance than extraction
      # does, which clocks its registers some 30 ps late against the partitions' pins and buys
      # thousands of needless hold buffers. There hold is timed on placement estimates, which
      # came within 10% of the extracted tree.
      if {$::env(GRT_HOLD_ESTIMATE) eq "placement"} {
        set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
        estimate_parasitics -placement
      }
      repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0
    }
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_grt_congestion.rpt
  estimate_parasitics -global_routing
}
repair_round [expr {[info exists ::env(GRT_REBUFFER)] && $::env(GRT_REBUFFER) ? "rebuffer" : "setup"}]
repair_round hold
repair_round setup
check_placement -verbose

report_stage 5_1_grt
save_stage 5_1_grt
