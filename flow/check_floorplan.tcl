# Floorplan and scan check

set design $::env(DESIGN_NAME)
set stage $::env(CHECK_STAGE)
set failures 0

proc pass {text} {
  puts "pass: $text"
}

proc fail {text} {
  puts "FAIL: $text"
  incr ::failures
}

proc expect {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $text
  } else {
    fail $text
  }
}

# Targets of each level
switch $design {
  rtt_partition {
    set pin_edges {north east}
    set top_layer M5
    set supply_layer M5
    set macro_masters {fakeram_256x64}
    set utilization 63.0
    set pin_clearance [expr {$::env(TAP_GAP) + $::env(MACRO_HALO)}]
  }
  rtt_top {
    set pin_edges {south}
    set top_layer M7
    set supply_layer M9
    set macro_masters {fakeregfile_128x64}
    set utilization {}
    set pin_clearance $::env(SOUTH_BAND)
  }
  default {
    error "no floorplan targets for $design"
  }
}

# Read the stage
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
set def $::env(RESULTS_DIR)/$stage.def
if {![file exists $def]} {
  error "missing $def"
}
read_def $def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# A bad-input case changes the layout in memory before the checks
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}
set units [$block getDbUnitsPerMicron]
proc um {value} {
  expr {double($value) / $::units}
}
puts "checking $design at $stage"

# Collect macros and cells
set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
set cell_area 0.0
set scan_flops 0
set lockup_latches 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    if {$name in $macro_masters} {
      lappend macros $inst
    }
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match SDF* $name]} {
    incr scan_flops
  } elseif {[string match DLL* $name] && [string match scan_lockup_* [$inst getName]]} {
    incr lockup_latches
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
    lappend plain_flops [$inst getName]
  }
}

# Routing layers and supply pins
expect {$::env(MAX_ROUTING_LAYER) eq $top_layer} "signal routing ends at $top_layer (flow setting $::env(MAX_ROUTING_LAYER))"
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_layers {}
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_layers [$layer getName] 1
      } elseif {[$layer getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
expect {[llength $high_pins] == 0} "no signal pin above $top_layer [lrange $high_pins 0 4]"
if {$stage ne "2_1_floorplan"} {
  expect {[dict keys $supply_layers] eq $supply_layer} "supply pins on $supply_layer (found [dict keys $supply_layers])"
}
if {$design eq "rtt_partition"} {
  set high_wires {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
          lappend high_wires [$net getName]
        }
      }
    }
  }
  expect {[llength $high_wires] == 0} "no supply wire above $top_layer"
}

# Pin sides
set wrong_side {}
set south_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set sides {}
  if {[$box yMax] >= [$die yMax]} { lappend sides north }
  if {[$box yMin] <= [$die yMin]} { lappend sides south }
  if {[$box xMax] >= [$die xMax]} { lappend sides east }
  if {[$box xMin] <= [$die xMin]} { lappend sides west }
  if {[llength $sides] != 1 || [lindex $sides 0] ni $pin_edges} {
    lappend wrong_side "[$bterm getName] ($sides)"
  }
  if {$sides eq "south"} {
    lappend south_pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [$bterm getName]]
  }
}
expect {[llength $wrong_side] == 0} "every signal pin on the [join $pin_edges { or }] edge [lrange $wrong_side 0 4]"

# Pin order of the top: parser fields in record order with each bit's four slots side by side,
# then clock and reset, register port, scan and samples
if {$design eq "rtt_top"} {
  proc bits {name} {
    set found {}
    foreach bterm [$::block getBTerms] {
      set port [$bterm getName]
      if {$port eq $name} {
        return [list $port]
      }
      if {[regexp "^$name\\\[(\\d+)\\\]$" $port -> index]} {
        lappend found [list $index $port]
      }
    }
    if {![llength $found]} {
      fail "no port $name"
    }
    lmap bit [lsort -integer -index 0 $found] { lindex $bit 1 }
  }
  set expected {}
  foreach field {valid src_addr dst_addr src_port dst_port seq ack flags payload_len timestamp} {
    lappend expected {*}[bits parser_$field]
  }
  foreach port {clk rst_n reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata scan_en scan_in scan_out sample_valid sample_data} {
    lappend expected {*}[bits $port]
  }
  set found [lmap pin [lsort -integer -index 0 $south_pins] { lindex $pin 1 }]
  set first_wrong -1
  foreach want $expected have $found {
    incr first_wrong
    if {$want ne $have} break
  }
  if {$found eq $expected} {
    pass "[llength $expected] south pins in order from west to east"
  } else {
    fail "south pin [expr {$first_wrong + 1}] from the west is [lindex $found $first_wrong], expected [lindex $expected $first_wrong]"
  }
}

# Macros: columns of at most two, in facing pairs across a pin channel open at both ends
proc dbu_of {microns} {
  expr {round($microns * $::units)}
}
proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}
set channel [dbu_of $::env(PIN_CHANNEL)]
set halo [dbu_of $::env(MACRO_HALO)]
set columns {}
foreach macro $macros {
  dict lappend columns [[$macro getBBox] xMin] $macro
}
set problems {}

# Split each column into stacks of macros closer than two halos, and keep the ends of each stack
set column_ends {}
dict for {x column} $columns {
  set column [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} $column]
  set stacks {}
  set stack {}
  foreach macro $column {
    if {[llength $stack] && [[$macro getBBox] yMin] - [[[lindex $stack end] getBBox] yMax] >= 2 * $halo} {
      lappend stacks $stack
      set stack {}
    }
    lappend stack $macro
  }
  lappend stacks $stack
  foreach stack $stacks {
    if {[llength $stack] > 2} {
      lappend problems "column at x [um $x] stacks [llength $stack] macros"
    }
    dict set column_ends [lindex $stack end] [list [[[lindex $stack 0] getBBox] yMin] [[[lindex $stack end] getBBox] yMax]]
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  set orientation [$macro getOrient]
  if {$orientation ni {R0 MY MX R180}} {
    lappend problems "[$macro getName] is turned $orientation"
    continue
  }

  # The pins lie on the west edge of an unturned macro
  set pin_side [expr {$orientation in {R0 MX} ? "west" : "east"}]
  set partner {}
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other_box yMin] != [$box yMin]} continue
    set other_side [expr {[$other getOrient] in {R0 MX} ? "west" : "east"}]
    if {$pin_side eq "east" && $other_side eq "west" && [$other_box xMin] == [$box xMax] + $channel} {
      set partner $other
    }
    if {$pin_side eq "west" && $other_side eq "east" && [$other_box xMax] == [$box xMin] - $channel} {
      set partner $other
    }
  }
  if {$partner eq ""} {
    lappend problems "[$macro getName] ($orientation) has no macro facing its pin edge across [um $channel] um"
    continue
  }

  # Nothing may stand in the channel beside the pin edge
  set group_x0 [expr {min([$box xMin], [[$partner getBBox] xMin])}]
  set group_x1 [expr {max([$box xMax], [[$partner getBBox] xMax])}]
  set channel_x0 [expr {$pin_side eq "east" ? [$box xMax] : [$box xMin] - $channel}]
  foreach other $macros {
    if {[overlaps [$other getBBox] $channel_x0 [$box yMin] [expr {$channel_x0 + $channel}] [$box yMax]]} {
      lappend problems "[$other getName] stands in the pin channel of [$macro getName]"
    }
  }

  # Each end of a column must open into free core a channel width deep across the whole pair
  if {![dict exists $column_ends $macro]} continue
  lassign [dict get $column_ends $macro] column_bottom column_top
  foreach {y0 y1 end} [list [expr {$column_bottom - $channel}] $column_bottom south $column_top [expr {$column_top + $channel}] north] {
    if {$y0 < [$core yMin] || $y1 > [$core yMax]} {
      lappend problems "the $end end of the column of [$macro getName] has no room to open"
      continue
    }
    foreach other $macros {
      if {[overlaps [$other getBBox] $group_x0 $y0 $group_x1 $y1]} {
        lappend problems "[$other getName] closes the $end end of the channel of [$macro getName]"
      }
    }
  }
}
expect {[llength $macros] > 0} "[llength $macros] macros of [join $macro_masters]"
expect {[llength $problems] == 0} "macros in columns of at most two, in facing pairs across pin channels open at both ends [lrange $problems 0 3]"

# Macros away from the pin edges: the partition keeps rows long enough for taps in between, and
# the top keeps its south band free for the port registers and stations
set clearance [dbu_of $pin_clearance]
set near {}
foreach macro $macros {
  set box [$macro getBBox]
  set gaps [dict create \
    north [expr {[$core yMax] - [$box yMax]}] south [expr {[$box yMin] - [$core yMin]}] \
    east [expr {[$core xMax] - [$box xMax]}] west [expr {[$box xMin] - [$core xMin]}]]
  foreach edge $pin_edges {
    if {[dict get $gaps $edge] < $clearance} {
      lappend near "[$macro getName] [format %.2f [um [dict get $gaps $edge]]] um from $edge"
    }
  }
}
expect {[llength $near] == 0} "every macro at least [um $clearance] um from the pin edges ([join $pin_edges {, }]) [lrange $near 0 3]"

# Partition cluster of the top: pin corners meet at the centre across 12 um channels
if {$design eq "rtt_top"} {
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rtt_partition"} {
      set box [$inst getBBox]
      lappend partitions [list [$box yMin] [$box xMin] $inst]
    }
  }
  set partitions [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $partitions]] { lindex $entry 2 }]
  expect {[llength $partitions] == 4} "four partitions"
  if {[llength $partitions] == 4} {
    set turns [lmap inst $partitions { $inst getOrient }]
    expect {$turns eq {R0 MY MX R180}} "partitions turned R0, MY, MX and R180 from south-west to north-east (found $turns)"
    lassign $partitions south_west south_east north_west
    set across [um [expr {[[$south_east getBBox] xMin] - [[$south_west getBBox] xMax]}]]
    set up [um [expr {[[$north_west getBBox] yMin] - [[$south_west getBBox] yMax]}]]
    expect {$across <= 12.0 && $up <= 12.0 && $across > 11.5 && $up > 11.5} "centre channels $across and $up um wide, at most 12 um"
  }
  set aspect [expr {double([$die dx]) / [$die dy]}]
  expect {abs($aspect - 1.5) <= 0.05} "die [format %.1f [um [$die dx]]] x [format %.1f [um [$die dy]]] um, about 3:2 ([format %.2f $aspect])"
}

# Keep-outs: no row and no cell within the halo of a macro
set crowded {}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo + 1}]
  set y0 [expr {[$box yMin] - $halo + 1}]
  set x1 [expr {[$box xMax] + $halo - 1}]
  set y1 [expr {[$box yMax] + $halo - 1}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
      lappend crowded "row [$row getName] at [$macro getName]"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set cell_box [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell_box xMin] < [$box xMax] + $halo - 1 && [$cell_box xMax] > [$box xMin] - $halo + 1 &&
        [$cell_box yMin] < [$box yMax] + $halo - 1 && [$cell_box yMax] > [$box yMin] - $halo + 1} {
      lappend crowded "[$inst getName] at [$macro getName]"
    }
  }
}
expect {[llength $crowded] == 0} "nothing within [um $halo] um of a macro [lrange $crowded 0 3]"

# Taps: every row holds one, so no cell stands in a row that tap insertion left bare
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [$box xMin]
  }
}
set bare {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set found 0
  if {[dict exists $taps [$row_box yMin]]} {
    foreach x [dict get $taps [$row_box yMin]] {
      if {$x >= [$row_box xMin] && $x < [$row_box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    lappend bare "[$row getName] ([format %.2f [um [$row_box dx]]] um)"
  }
}
expect {[llength $bare] == 0} "a tap in every one of [llength [$block getRows]] rows [lrange $bare 0 3]"

# Starting utilization: cells and everything that holds no row, over the core
if {$utilization ne "" && $stage eq "2_1_floorplan"} {
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set row_area 0.0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_area [expr {$row_area + [um [$row_box dx]] * [um [$row_box dy]]}]
  }
  set blocked [expr {$core_area - $row_area}]
  set start [expr {100.0 * ($cell_area + $blocked) / $core_area}]
  set side_ratio [expr {double([$core dx]) / [$core dy]}]
  if {[info exists ::env(CORE_SIDE)]} {
    puts "starting utilization [format %.1f $start]% in the core of RTL freeze (sized at $utilization%, cells [format %.0f $cell_area] um2, no rows on [format %.0f $blocked] um2)"
    expect {abs([um [$core dx]] - $::env(CORE_SIDE)) < 0.001} "core side [format %.2f [um [$core dx]]] um, as at RTL freeze ($::env(CORE_SIDE) um)"
  } else {
    expect {abs($start - $utilization) <= 1.0} "starting utilization [format %.1f $start]% (target $utilization%, cells [format %.0f $cell_area] um2, no rows on [format %.0f $blocked] um2)"
  }
  expect {abs($side_ratio - 1.0) <= 0.02} "near-square core [format %.2f [um [$core dx]]] x [format %.2f [um [$core dy]]] um"
}

# Scan flops
if {$stage ne "2_1_floorplan"} {
  expect {$scan_flops > 0} "$scan_flops scan flops"
  expect {[llength $plain_flops] == 0} "no flop without scan [lrange $plain_flops 0 4]"
}

# Scan chains: eight of the level's own, traced from each scan_out back to its scan_in through
# buffers and lockup latches
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc port_fed {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Repair may put buffers and inverters into a scan link or the scan enable tree, the clock
# inverters (CKINV) among them
proc inverter_cell {master} {
  expr {[string match INV* $master] || [string match CKINV* $master]}
}
proc link_cell {master} {
  expr {[regexp {^(BUF|HB)} $master] || [inverter_cell $master]}
}

# Trace one chain back from its scan_out port; the result lists the flops and latches from the
# scan_in end, or says where the trace stopped. Repair may leave pairs of inverters in a link,
# but an odd count would invert the chain once more than its flops.
proc trace_chain {chain} {
  set net [[$::block findBTerm "scan_out\[$chain\]"] getNet]
  set members {}
  set inversions 0
  while {1} {
    if {$net eq "NULL"} {
      return [list open $members]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
        if {$inversions % 2} {
          return [list "odd inverters after $port" $members]
        }
        return [list [expr {$port eq "scan_in\[$chain\]" ? "ok" : "reaches $port"}] [lreverse $members]]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list "undriven net [$net getName]" $members]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[link_cell $master]} {
      if {[inverter_cell $master]} {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
    } elseif {[string match SDF* $master] && $inversions % 2} {
      return [list "odd inverters after [$inst getName]" $members]
    } elseif {[string match DLL* $master]} {
      lappend members [list latch $inst]
      set net [[$inst findITerm D] getNet]
    } elseif {[string match SDF* $master] && [[$driver getMTerm] getName] eq "QN"} {
      if {[info exists ::traced($inst)]} {
        return [list "loop at [$inst getName]" $members]
      }
      set ::traced($inst) $chain
      lappend members [list flop $inst]
      set net [[$inst findITerm SI] getNet]
      set inversions 0
    } else {
      return [list "passes [$inst getName] ($master)" $members]
    }
  }
}

if {$stage eq "3_place"} {
  set chain_count 8
  set lengths {}
  set broken {}
  set sync_ends {}
  set unlatched {}
  set latched 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {[$block findBTerm "scan_out\[$chain\]"] eq "NULL" || [$block findBTerm "scan_in\[$chain\]"] eq "NULL"} {
      lappend broken "no scan port pair $chain"
      continue
    }
    lassign [trace_chain $chain] result members
    set flops {}
    foreach member $members {
      if {[lindex $member 0] eq "flop"} {
        lappend flops [lindex $member 1]
      }
    }
    lappend lengths [llength $flops]
    if {$result ne "ok"} {
      lappend broken "chain $chain: $result after [llength $flops] flops"
      continue
    }
    if {![llength $flops]} {
      lappend broken "chain $chain holds no flop"
      continue
    }

    # A flop fed straight from an input port may be a synchronizer's first stage
    if {[port_fed [lindex $flops end]]} {
      lappend sync_ends "chain $chain ends on [[lindex $flops end] getName]"
    }

    # Each change of clock net between neighbours must pass a latch clocked by the launching flop
    set previous ""
    set latch ""
    foreach member $members {
      lassign $member kind inst
      if {$kind eq "latch"} {
        set latch $inst
        continue
      }
      if {$previous ne ""} {
        set launch [[$previous findITerm CLK] getNet]
        set capture [[$inst findITerm CLK] getNet]
        if {$launch ne $capture && ($latch eq "" || [[$latch findITerm CLK] getNet] ne $launch)} {
          lappend unlatched "[$previous getName] to [$inst getName]"
        } elseif {$latch ne ""} {
          incr latched
        }
      }
      set previous $inst
      set latch ""
    }
  }
  set chained [array size traced]
  set stray {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![info exists traced($inst)]} {
      lappend stray [$inst getName]
    }
  }
  expect {[llength $broken] == 0} "$chain_count scan chains from scan_out back to scan_in [lrange $broken 0 3]"
  expect {[llength $lengths] == $chain_count && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1} "chains balanced within one flop ([join $lengths {, }])"
  expect {[llength $stray] == 0 && $chained == $scan_flops} "every one of $scan_flops scan flops on a chain ($chained chained) [lrange $stray 0 3]"
  expect {[llength $sync_ends] == 0} "no chain ends on a register fed straight from an input port [lrange $sync_ends 0 3]"
  expect {[llength $unlatched] == 0 && $latched == $lockup_latches} "a lockup latch at each change of clock branch ($latched of $lockup_latches latches used) [lrange $unlatched 0 3]"

  # The top passes each partition's chains straight between its own ports and the partition pins
  if {$design eq "rtt_top"} {
    set misrouted {}
    foreach inst [$block getInsts] {
      if {![regexp {^u_partition_(\d)$} [$inst getName] -> partition]} continue
      for {set chain 0} {$chain < 8} {incr chain} {
        set bit [expr {8 + 8 * $partition + $chain}]
        set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
        while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 2} {
          set load ""
          foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
              set load [$iterm getInst]
            }
          }
          if {$load eq "" || ![regexp {^(BUF|HB)} [[$load getMaster] getName]]} break
          set net [[$load findITerm Y] getNet]
        }
        if {$net eq "NULL" || [lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] "scan_out\[$bit\]"] < 0} {
          lappend misrouted "[$inst getName] scan_out\[$chain\]"
        }
        set net [[$inst findITerm "scan_in\[$chain\]"] getNet]
        while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
          set driver [driver_of $net]
          if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} break
          set net [[[$driver getInst] findITerm A] getNet]
        }
        if {$net eq "NULL" || [lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] "scan_in\[$bit\]"] < 0} {
          lappend misrouted "[$inst getName] scan_in\[$chain\]"
        }
      }
    }
    expect {[llength $misrouted] == 0} "partition chains joined to scan_in and scan_out bits 8 to 39 [lrange $misrouted 0 3]"
  }

  # Scan enable: buffered as a tree, with no net in it driving more than 64 pins
  set tree_nets [list [list [[$block findBTerm scan_en] getNet] 0 0]]
  set depth 0
  set widest 0
  set enabled 0
  set inverted 0
  while {[llength $tree_nets]} {
    set next {}
    foreach entry $tree_nets {
      lassign $entry net level inversions
      set depth [expr {max($depth, $level)}]
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[link_cell $master]} {
          lappend next [list [[$inst findITerm Y] getNet] [expr {$level + 1}] [expr {$inversions + [inverter_cell $master]}]]
        } elseif {[[$iterm getMTerm] getName] eq "SE"} {
          incr enabled
          incr inverted [expr {$inversions % 2}]
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    set tree_nets $next
  }
  set enable_pins 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SE] ne "NULL"} {
      incr enable_pins
    }
  }
  puts "scan_en reaches $enabled enable pins through a buffer tree $depth levels deep, at most $widest loads a net"
  expect {$enabled == $enable_pins && $inverted == 0} "scan_en reaches every one of $enable_pins scan and clock-gate enables ($enabled, $inverted of them inverted)"
  expect {$widest <= 64} "no net of the scan_en tree drives more than 64 pins (at most $widest)"
}

if {$failures} {
  puts "$design $stage: $failures check(s) failed"
  exit 1
}
puts "$design $stage: all checks passed"
