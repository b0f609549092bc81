# rtt_partition abstract and timing view

source $::env(FLOW_DIR)/setup.tcl
load_stage 3_place
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
write_timing_model -library_name $::env(DESIGN_NAME)_ss $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_ss.lib
puts "wrote the abstract and the slow-corner timing view of $::env(DESIGN_NAME)"
