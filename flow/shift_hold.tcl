# Hold repair in shift

# The functional constraints hold scan_en low, so the scan data inputs of the flops are never
# timed there. With scan_en free, the shift paths from each flop to the next get hold repair too.
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_stage 4_1_cts
set_propagated_clock [all_clocks]
set_dont_use $::env(PLACE_DONT_USE)

estimate_parasitics -placement
report_stage 4_2_shift_before_repair
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_cts_shift
save_stage 4_cts
