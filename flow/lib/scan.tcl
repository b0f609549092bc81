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

# Scan chain stitching

# A register whose D comes from an input port through buffers alone may be the first stage of a
# synchronizer
proc port_fed_flop {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Output net of a pin, made when the pin has none
proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Order flops by a nearest-neighbour walk from a point; each flop is {inst distance angle clock x y}
proc nearest_walk {flops x y} {
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 4] - $x) + abs([lindex $flop 5] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend order $flop
    set flops [lreplace $flops $best $best]
    lassign $flop inst distance angle clock x y
  }
  return $order
}

# Index of the piece that holds the flop nearest a point
proc nearest_piece {pieces x y} {
  set best -1
  set best_distance Inf
  set index 0
  foreach members $pieces {
    foreach member $members {
      set distance [expr {abs([lindex $member 4] - $x) + abs([lindex $member 5] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  return $best
}

# Stitch every scan flop into chains of equal length by location. Chain i runs from scan_in[i] to
# scan_out[i]. The scan pins sit together on one edge, so the flops are cut into sectors of equal
# count around them, and each chain goes out through its sector and comes back. The flops of one
# clock branch stay together, and a lockup latch joins each change of branch. The chain order
# goes to chain_file.
proc stitch_scan_chains {chain_count chain_file} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  # Find the scan ports and their centre
  set pin_x 0.0
  set pin_y 0.0
  set in_nets {}
  set out_nets {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    foreach direction {in out} {
      set port "scan_$direction\[$chain\]"
      set bterm [$block findBTerm $port]
      if {$bterm eq "NULL"} {
        error "no port $port"
      }
      set box [$bterm getBBox]
      set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0}]
      set net [$bterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
      }
      lappend ${direction}_nets $net
    }
  }
  set pin_x [expr {$pin_x / (2 * $chain_count)}]
  set pin_y [expr {$pin_y / (2 * $chain_count)}]

  # Measure every scan flop from the pins, as an angle from the line to the core centre
  set core [$block getCoreArea]
  set inward [expr {atan2(([$core yMin] + [$core yMax]) / 2.0 - $pin_y, ([$core xMin] + [$core xMax]) / 2.0 - $pin_x)}]
  set flops {}
  set unplaced {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFL* $master]} {
      error "[$inst getName] is a falling-edge scan flop, which the chains do not take"
    }
    if {![string match SDF* $master]} continue
    if {![$inst isPlaced]} {
      lappend unplaced [$inst getName]
      continue
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      error "scan input of [$inst getName] is already connected"
    }
    set box [$inst getBBox]
    set dx [expr {(([$box xMin] + [$box xMax]) / 2.0 - $pin_x) / $units}]
    set dy [expr {(([$box yMin] + [$box yMax]) / 2.0 - $pin_y) / $units}]
    set angle [expr {atan2($dy, $dx) - $inward}]
    set angle [expr {atan2(sin($angle), cos($angle))}]
    set clock [[$inst findITerm CLK] getNet]
    lappend flops [list $inst [expr {hypot($dx, $dy)}] $angle [$clock getName] $dx $dy]
  }
  if {[llength $unplaced]} {
    error "[llength $unplaced] scan flops are not placed: [lrange $unplaced 0 4]"
  }
  set total [llength $flops]

  # Keep the flops nearest the pins for the chain ends, because the scan ports are timed in
  # functional mode too: the nearest flops that no input port feeds straight end the chains, and
  # the next nearest start them, each set shared out in the order of its angles
  set flops [lsort -real -index 1 $flops]
  set ends {}
  set starts {}
  set rest {}
  foreach flop $flops {
    if {[llength $ends] < $chain_count && ![port_fed_flop [lindex $flop 0]]} {
      lappend ends $flop
    } elseif {[llength $starts] < $chain_count} {
      lappend starts $flop
    } else {
      lappend rest $flop
    }
  }
  if {[llength $ends] < $chain_count || [llength $rest] < $chain_count} {
    error "$total scan flops are too few for $chain_count chains"
  }
  set ends [lsort -real -index 2 $ends]
  set starts [lsort -real -index 2 $starts]

  # Cut the other flops into sectors of equal count by angle, one a chain
  set rest [lsort -real -index 2 $rest]
  set count [llength $rest]
  set chains {}
  set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
  set wire_total 0.0
  set latch_total 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $count / $chain_count}]
    set last [expr {($chain + 1) * $count / $chain_count - 1}]
    set sector [lrange $rest $first $last]

    # Group the flops by clock branch, and split the branches into two halves of the sector by
    # the angle of their centres
    set branches {}
    foreach flop $sector {
      dict lappend branches [lindex $flop 3] $flop
    }
    set split [lindex $sector [expr {[llength $sector] / 2}] 2]
    set halves {{} {}}
    dict for {clock members} $branches {
      set sum 0.0
      foreach member $members {
        set sum [expr {$sum + [lindex $member 2]}]
      }
      set half [expr {$sum / [llength $members] > $split}]
      lset halves $half [linsert [lindex $halves $half] end $members]
    }

    # Walk each half out from the pins, one branch after another: each time take the branch that
    # holds the flop nearest the last one, and walk it from there
    set walks {}
    foreach pieces $halves {
      set walk {}
      set x 0.0
      set y 0.0
      while {[llength $pieces]} {
        set next [nearest_piece $pieces $x $y]
        foreach member [nearest_walk [lindex $pieces $next] $x $y] {
          lappend walk $member
          lassign $member inst distance angle clock x y
        }
        set pieces [lreplace $pieces $next $next]
      }
      lappend walks [list [expr {[llength $walk] ? [lindex $walk 0 1] : Inf}] $walk]
    }

    # Go out on the half that starts farther from the pins and come back on the other
    lassign [lsort -real -decreasing -index 0 $walks] going returning
    set order [concat [lrange $starts $chain $chain] [lindex $going 1] [lreverse [lindex $returning 1]] [lrange $ends $chain $chain]]

    # Join the flops from scan_in to scan_out, with a lockup latch at each change of clock branch
    set previous_net [lindex $in_nets $chain]
    set previous_inst ""
    set previous_clock ""
    set entries {}
    set latches 0
    foreach member $order {
      lassign $member inst distance angle clock
      set box [$inst getBBox]
      if {$previous_inst ne ""} {
        set previous_box [$previous_inst getBBox]
        set wire_total [expr {$wire_total + (abs([$box xMin] - [$previous_box xMin]) + abs([$box yMin] - [$previous_box yMin])) / double($units)}]
      }

      # Place a lockup latch beside the flop that it feeds. The scan input's setup check has no
      # condition, so it is timed in functional mode too, and from a latch it gets half a cycle.
      if {$previous_clock ne "" && $clock ne $previous_clock} {
        set name scan_lockup_${chain}_$latches
        set latch [odb::dbInst_create $block $latch_master $name]
        [$latch findITerm D] connect $previous_net
        [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        set previous_net [odb::dbNet_create $block ${name}_q]
        [$latch findITerm Q] connect $previous_net
        place_near $latch [$box xMin] [$box yMin]
        lappend entries "latch $name"
        incr latches
      }
      [$inst findITerm SI] connect $previous_net
      set previous_net [output_net $inst QN scan_chain_${chain}_[llength $entries]]
      set previous_inst $inst
      set previous_clock $clock
      lappend entries "flop [string map {\\ {}} [$inst getName]]"
    }
    incr latch_total $latches

    # Drive scan_out from the last flop through a buffer, in place of the tie that synthesis left
    set out_net [lindex $out_nets $chain]
    set driver [net_driver $out_net]
    if {$driver ne ""} {
      set driver_inst [$driver getInst]
      set master [[$driver_inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        set input_net [[$driver_inst findITerm A] getNet]
        set source [net_driver $input_net]
        if {$source eq "" || ![string match TIE* [[[$source getInst] getMaster] getName]]} {
          error "scan_out\[$chain\] is driven by [$driver_inst getName], which is not a tied buffer"
        }
        odb::dbInst_destroy $driver_inst
        if {[llength [$input_net getITerms]] == 1} {
          odb::dbInst_destroy [$source getInst]
          odb::dbNet_destroy $input_net
        }
      } elseif {[string match TIE* $master] && [llength [$out_net getITerms]] == 1} {
        odb::dbInst_destroy $driver_inst
      } else {
        error "scan_out\[$chain\] is driven by [$driver_inst getName] ($master)"
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $out_net
    set last_box [$previous_inst getBBox]
    place_near $buffer [$last_box xMin] [$last_box yMin]

    set flop_count [expr {[llength $entries] - $latches}]
    lappend chains [list $chain "scan_in\[$chain\]" "scan_out\[$chain\]" $flop_count $latches $entries]
    puts [format "scan chain %d: %d flops, %d lockup latches, ends %.0f and %.0f um from the pins" $chain $flop_count $latches [lindex $order 0 1] [lindex $order end 1]]
  }

  # Fail on any scan flop left off a chain
  set open {}
  set stitched 0
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      lappend open [$inst getName]
    } else {
      incr stitched
    }
  }
  set chained 0
  foreach entry $chains {
    incr chained [lindex $entry 3]
  }
  if {[llength $open] || $stitched != $total || $chained != $total} {
    error "[llength $open] scan flops left off the chains, $chained of $total chained: [lrange $open 0 4]"
  }

  # Write the chain order, one line a flop or latch in shift order
  set file [open $chain_file w]
  puts $file "# Scan chains of [$block getName], in shift order from scan_in to scan_out"
  foreach entry $chains {
    lassign $entry chain in_port out_port flop_count latches members
    puts $file "chain $chain $in_port $out_port $flop_count $latches"
    foreach member $members {
      puts $file $member
    }
  }
  close $file
  puts "stitched $total scan flops into $chain_count chains with $latch_total lockup latches, [format %.0f $wire_total] um of flop-to-flop distance"
}
