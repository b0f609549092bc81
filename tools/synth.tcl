# Synthesis of one level

set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

set_thread_count $::env(NUM_CORES)

# Read the slow corner, macros last because the first file sets the time unit
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# Keep registers under their source names
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $design {*}$::env(VERILOG_FILES)
read_sdc -read_dir $::env(SIGNOFF_DIR) $::env(SDC_FILE)

# Keep the instantiated clock gates, even those that are always enabled
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# Keep the inner stages, which guide the equivalence check
synthesize -effort $::env(SYNTH_EFFORT) -stages $results/1_synth_stages

# Report and write
report_results > $reports/synth_results.rpt
report_cell_usage > $reports/synth_cells.rpt
report_checks -path_count 20 > $reports/synth_paths.rpt
write_netlist $results/1_synth.v
