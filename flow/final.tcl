# Fill, checks and the final views

source $::env(FLOW_DIR)/setup.tcl
source tools/pnr_hooks.tcl
set ::clock_tree_built 1
load_stage 5_3_eco
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Fill the rows. Decap goes in before routing or not at all, since it can break spacing to wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Report antenna rule breaks of the routed wires
check_antennas -report_file $::env(REPORTS_DIR)/6_final_antenna.rpt

# Time on extracted wires at both corners. A level that keeps its routes without an ECO still has
# router faults, and its extraction keeps them.
extract_routed $::env(PLATFORM_DIR)/rcx_patterns.rules [expr {!$::env(ECO_REPAIR)}]
write_spef $::env(RESULTS_DIR)/6_final.spef
read_extracted $::env(RESULTS_DIR)/6_final.spef
report_clock_skew > $::env(REPORTS_DIR)/6_final_skew.rpt
report_stage 6_final

# Write the database, DEF and netlist; the netlist leaves out taps and fill, which have no function
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(RESULTS_DIR)/6_final.v
write_sdc $::env(RESULTS_DIR)/6_final.sdc
puts "saved 6_final"
