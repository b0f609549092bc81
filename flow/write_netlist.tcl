# Netlist of the last stage

source $::env(FLOW_LIB)/stage.tcl
read_libraries
set stage $::env(NETLIST_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]

# Write the netlist without taps and fill, which have no function
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match FILLER* [$master getName]]} {
    lappend taps [$master getName]
  }
}
set taps [lsort -unique $taps]
write_verilog -remove_cells $taps $::env(RESULTS_DIR)/$stage.v

# Write a copy without the scan outputs for the equivalence check, which leaves them out on both
# sides because the chains change what they carry. With scan_en held low no register reads its
# scan input.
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

# Bypass the lockup latches in the copy. They feed scan inputs alone, which nothing reads with
# scan_en low, and the check refuses a latch that the RTL lacks.
set bypassed 0
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} continue
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm Q] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $data
  }
  odb::dbNet_destroy $output
  incr bypassed
}

# Fail on an open scan input, which the check refuses and which means a flop is off its chain
set open {}
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in ne "NULL" && [$scan_in getNet] eq "NULL"} {
    lappend open [$inst getName]
  }
}
if {[llength $open]} {
  error "[llength $open] scan inputs are open: [lrange $open 0 4]"
}
write_verilog -remove_cells $taps $::env(RESULTS_DIR)/${stage}_equiv.v
puts "wrote $stage.v, and ${stage}_equiv.v without $removed scan outputs and $bypassed lockup latches"
