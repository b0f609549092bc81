# rtt_partition abstract and timing views

source $::env(FLOW_DIR)/setup.tcl
load_stage 3_place
estimate_parasitics -placement

set corner $::env(VIEW_CORNER)
set name $::env(DESIGN_NAME)
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$name.lef
}
write_timing_model -library_name ${name}_$corner $::env(RESULTS_DIR)/${name}_$corner.lib
puts "wrote the $corner view of $name"
