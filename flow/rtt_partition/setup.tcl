# rtt_partition setup

source $::env(FLOW_LIB)/stage.tcl
read_libraries
