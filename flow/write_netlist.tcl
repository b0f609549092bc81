# Placed netlist

source $::env(FLOW_LIB)/stage.tcl
read_libraries
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

# Write the netlist without the taps, which have no function
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    lappend taps [[$inst getMaster] getName]
  }
}
set taps [lsort -unique $taps]
write_verilog -remove_cells $taps $::env(RESULTS_DIR)/3_place.v

# Write a copy without the scan outputs for the equivalence check, which leaves them out on both
# sides because stitching the chains changes what they carry
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {!$removed} {
  error "no scan output to remove"
}

# Tie the open scan inputs low in the copy, because the chains are not stitched yet and the check
# refuses an open pin; with scan_en held low no register reads them
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] equiv_scan_tie]
set low [odb::dbNet_create $block equiv_scan_low]
[$tie findITerm L] connect $low
set tied 0
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in ne "NULL" && [$scan_in getNet] eq "NULL"} {
    $scan_in connect $low
    incr tied
  }
}
write_verilog -remove_cells $taps $::env(RESULTS_DIR)/3_place_equiv.v
puts "wrote 3_place.v, and 3_place_equiv.v without $removed scan outputs and with $tied scan inputs tied low"
