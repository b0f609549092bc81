# Place-and-route extensions

# Extract the routed wires. Where a level's routes still short or open nets, keep the result all
# the same, so that the stage can time and write its views; sign-off judges those faults.
proc extract_routed {rules allow_faults} {
  if {$allow_faults} {
    extract_parasitics -ext_model_file $rules -allow_connection_faults
  } else {
    extract_parasitics -ext_model_file $rules
  }
}

# Run a repair. Where the level sets REPAIR_CROSSTALK to 0, it leaves alone the nets that
# switching neighbours disturb, which no limit asks for: on the top's global routes, with their
# wires over the partitions, those cures did not end in 25 minutes, and on its routed wires they
# added some 15,000 buffers in a round that did not route and was taken back.
proc without_crosstalk_cures {body} {
  if {[info exists ::env(REPAIR_CROSSTALK)] && !$::env(REPAIR_CROSSTALK)} {
    set_signoff_parts -noise_cures 0
    uplevel 1 $body
    set_signoff_parts -reset
    return
  }
  uplevel 1 $body
}

# Repair slew, capacitance and fanout
proc repair_limits {args} {
  without_crosstalk_cures { repair_design {*}$args }
}

# Repair what still misses on the routed wires by the place-and-route tool's own rounds of repair,
# detailed routing and extraction, each of which it takes back where the routed result loses. The
# last detailed route writes its violations to the report given.
proc repair_routed {rounds hold_margin time_limit drc_report} {
  without_crosstalk_cures {
    repair_routed_timing -all_gains -rounds $rounds -hold_margin $hold_margin \
      -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
      -route_args [list -droute_time_limit $time_limit -output_drc $drc_report]
  }
}
