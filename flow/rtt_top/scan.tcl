# rtt_top scan flops

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_LIB)/scan.tcl
load_stage 2_2_pdn

swap_scan_flops scan_en
global_connect

save_stage 2_3_scan
