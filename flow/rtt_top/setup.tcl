# rtt_top setup

source $::env(FLOW_LIB)/stage.tcl
read_libraries
