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

# Repair slew, capacitance and fanout. Where the level sets REPAIR_CROSSTALK to 0, the repair also
# leaves alone the nets that switching neighbours disturb, which no limit asks for: on the top's
# global routes, with their wires over the partitions, those cures did not end in 25 minutes.
proc repair_limits {args} {
  if {[info exists ::env(REPAIR_CROSSTALK)] && !$::env(REPAIR_CROSSTALK)} {
    set_signoff_parts -noise_cures 0
    repair_design {*}$args
    set_signoff_parts -reset
    return
  }
  repair_design {*}$args
}
