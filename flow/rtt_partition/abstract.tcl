# rtt_partition abstract and timing views

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Time the views from a copy of the constraints without set_driving_cell. A view timed behind
# the slow buffer of the constraints left the top about 25 ps optimistic at the partition pins.
set name $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set source [open $::env(SDC_FILE)]
set lines [split [read $source] \n]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
set view_sdc $::env(RESULTS_DIR)/${name}_view_$corner.sdc
set copy [open $view_sdc w]
puts $copy [join $kept \n]
close $copy
puts "dropped [expr {[llength $lines] - [llength $kept]}] set_driving_cell line(s) for the $corner view"
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$name.lef
}
write_timing_model -library_name ${name}_$corner $::env(RESULTS_DIR)/${name}_$corner.lib
puts "wrote the $corner view of $name"
