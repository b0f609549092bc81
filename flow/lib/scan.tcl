# Scan flop swap

# Replace each plain flop by the scan flop of the same edge and drive under the same name.
# SE joins the scan enable port; SI stays open until the chains are stitched by placement.
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  set enable_term [$block findBTerm $enable_port]
  if {$enable_term eq "NULL"} {
    error "no port $enable_port"
  }
  set enable [$enable_term getNet]
  if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block $enable_port]
    $enable_term connect $enable
  }

  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive flavour]} {
      lappend flops [list $inst SDF${edge}x${drive}_ASAP7_75t_$flavour]
    }
  }

  foreach flop $flops {
    lassign $flop inst twin_name
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "no scan twin $twin_name"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
  }

  # Fail on any flop that has no scan form
  set left {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
      lappend left "[$inst getName] ($master)"
    }
  }
  if {[llength $left]} {
    error "flops without a scan form: [lrange $left 0 9]"
  }
  puts "swapped [llength $flops] flops to scan flops"
  return [llength $flops]
}
