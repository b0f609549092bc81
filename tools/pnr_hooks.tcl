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
