# rtt_top station placement

set block [ord::get_db_block]
set designed {}

# Index the instances by their plain names
set instance_names {}
foreach inst [$block getInsts] {
  lappend instance_names [list [string map {\\ {}} [$inst getName]] $inst]
}

proc instances_under {prefix} {
  set length [string length $prefix]
  set found {}
  foreach entry $::instance_names {
    if {[string equal -length $length $prefix [lindex $entry 0]]} {
      lappend found [lindex $entry 1]
    }
  }
  if {![llength $found]} {
    error "no instance named $prefix*"
  }
  return $found
}

proc is_flop {inst} {
  string match SDF* [[$inst getMaster] getName]
}

proc box_centre {box} {
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  list [expr {$x / $count}] [expr {$y / $count}]
}

# Ports and partition pins on a net
proc net_pins {net} {
  set points {}
  foreach bterm [$net getBTerms] {
    lappend points [box_centre [$bterm getBBox]]
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend points [box_centre [$iterm getBBox]]
    }
  }
  return $points
}

# Ports and partition pins that a flop's data pins reach, directly or through one gate
proc linked_pins {flop} {
  set points {}
  foreach pin {D QN} {
    set net [[$flop findITerm $pin] getNet]
    if {$net eq "NULL"} continue
    lappend points {*}[net_pins $net]
    foreach iterm [$net getITerms] {
      set gate [$iterm getInst]
      if {$gate eq $flop || [is_flop $gate] || [[$gate getMaster] isBlock]} continue
      foreach other [$gate getITerms] {
        set other_net [$other getNet]
        if {$other_net ne "NULL" && $other_net ne $net && ![$other isSpecial]} {
          lappend points {*}[net_pins $other_net]
        }
      }
    }
  }
  return $points
}

# Flops within two gates of a port
proc port_flops {bterm} {
  set found {}
  set nets [list [$bterm getNet]]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        if {[is_flop $inst]} {
          if {[[$iterm getMTerm] getName] in {D QN}} {
            lappend found $inst
          }
          continue
        }
        if {$depth == 2} continue
        foreach other [$inst getITerms] {
          if {($input ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  lsort -unique $found
}

# Places of the flops that a flop's output reaches, directly or through one gate
proc linked_flop_points {flop} {
  set points {}
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if {$gate eq $flop || [is_flop $gate] || ![$iterm isInputSignal]} continue
    foreach other [$gate getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        lappend nets [$other getNet]
      }
    }
  }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst ne $flop && [is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
        lappend points [box_centre [$inst getBBox]]
      }
    }
  }
  return $points
}

proc place_centred {inst x y} {
  set master [$inst getMaster]
  set left [expr {$x - [microns [$master getWidth]] / 2}]
  set bottom [expr {$y - [microns [$master getHeight]] / 2}]
  place_inst -name [$inst getName] -location [list $left $bottom]
  lappend ::designed $inst
}

# Lay cells out in rows of a given width around a point. Every cell is followed by a gap of its
# own width, so that repair finds room for buffers beside a station; the legalizer settles them.
proc place_array {insts x y width} {
  set total 0.0
  foreach inst $insts {
    set total [expr {$total + 2 * [microns [[$inst getMaster] getWidth]]}]
  }
  set row_height 0.27
  set rows [expr {int(ceil($total / $width))}]
  set left [expr {$x - $width / 2}]
  set cursor $left
  set row_y [expr {$y - $rows * $row_height / 2}]
  foreach inst $insts {
    set cell_width [microns [[$inst getMaster] getWidth]]
    if {$cursor + $cell_width > $left + $width} {
      set cursor $left
      set row_y [expr {$row_y + $row_height}]
    }
    place_inst -name [$inst getName] -location [list $cursor $row_y]
    lappend ::designed $inst
    set cursor [expr {$cursor + 2 * $cell_width}]
  }
}

# Place each flop of a group beside the pins that it reaches, and return the group's centre. A
# station's enable register, which reaches no pin, and the valid register of a last station, which
# it drives, stand at that centre beside the station's gate, so that the enable does not wait on
# the valid's wire to its pin.
proc place_by_pins {insts} {
  set centres {}
  set inner {}
  foreach inst $insts {
    if {![is_flop $inst]} continue
    set points [linked_pins $inst]
    if {![llength $points] || [string match {*.g_last.valid_q*} [$inst getName]]} {
      lappend inner $inst
      continue
    }
    set centre [mean_point $points]
    place_centred $inst {*}$centre
    lappend centres $centre
  }
  if {![llength $centres]} {
    error "no flop of [[lindex $insts 0] getName] reaches a port or partition pin"
  }
  set centre [mean_point $centres]
  foreach inst $inner {
    place_centred $inst {*}$centre
  }
  return $centre
}

# Find the cluster, its centre and the south band
set cluster [cluster_edges [partition_boxes]]
set cluster_west [dict get $cluster west]
set cluster_south [dict get $cluster south]
set cluster_east [dict get $cluster east]
set cluster_north [dict get $cluster north]
set centre_x [dict get $cluster centre_x]
set centre_y [dict get $cluster centre_y]
set channel $::env(CLUSTER_CHANNEL)
set core_south [microns [[$block getCoreArea] yMin]]
set band_middle [expr {($core_south + $cluster_south) / 2}]
puts "cluster centre ($centre_x, $centre_y), band middle at $band_middle"

# Place the port registers over their own pins
set port_count 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(parser_|sample_|reg_)} [$bterm getName]]} continue
  set pin_x [lindex [box_centre [$bterm getBBox]] 0]
  foreach flop [port_flops $bterm] {
    # Take a port register of the register block out of the block's fence
    set group [$flop getGroup]
    if {$group ne "NULL"} {
      $group removeInst $flop
    }
    place_centred $flop $pin_x [expr {$core_south + 0.135}]
    incr port_count
  }
}
puts "placed $port_count port registers over their pins"

# Place parser stations 2 at the foot of the vertical channel, with the parser's reset register,
# clear timer, event registers and the counters that add them up, and stations 3 beside the lane
# inputs. The counters' adders stay beside their events, and the register read that fetches them
# is a plain select.
set parser_middle {}
foreach lane {0 1 2 3} {
  lappend parser_middle {*}[instances_under "u_parser.g_lane\[$lane\].u_station_2."]
}
foreach prefix {u_parser.reset_q u_parser.u_clear. u_parser.accepted_q u_parser.dropped_q u_parser.records_q u_parser.clear_drops_q} {
  lappend parser_middle {*}[instances_under $prefix]
}
set parser_width [expr {[info exists ::env(PARSER_ARRAY_WIDTH)] ? $::env(PARSER_ARRAY_WIDTH) : 3 * $channel}]
place_array $parser_middle $centre_x $band_middle $parser_width
foreach lane {0 1 2 3} {
  place_by_pins [instances_under "u_parser.g_lane\[$lane\].u_station_3."]
}

# Place crossbar stations 1 beside the lane outputs and the west and east stations 3 beside the
# shard inputs. Each station 2 stands in the horizontal channel next to the centre, on the side
# and in the half of its own partition, and the crossbar's reset register at the centre.
foreach lane {0 1 2 3} {
  set first [place_by_pins [instances_under "u_crossbar.g_lane\[$lane\].station_1_record_q"]]
  place_by_pins [instances_under "u_crossbar.g_lane\[$lane\].u_station_3_west."]
  place_by_pins [instances_under "u_crossbar.g_lane\[$lane\].u_station_3_east."]
  set side_x [expr {[lindex $first 0] < $centre_x ? -1 : 1}]
  set side_y [expr {[lindex $first 1] < $centre_y ? -1 : 1}]
  set station_2 [instances_under "u_crossbar.g_lane\[$lane\].u_station_2."]
  switch $::env(STATION_2) {
    centre {
      place_array $station_2 [expr {$centre_x + $side_x * 2 * $channel}] [expr {$centre_y + $side_y * $channel / 4}] [expr {2 * $channel}]
    }
    spread - split {
      # Each flop stands on its own side of the centre, halfway to the stations 3 it feeds on
      # that side, so that the lanes' flops spread along the channel. The enable registers stand
      # at the centre of the data flops, beside the station's gate. Split keeps the west lanes so
      # and puts the east lanes' flops in the vertical channel, halfway between their station 1 and
      # the centre, because the east arm also carries the register and sample buses.
      if {$::env(STATION_2) eq "split" && $side_x > 0} {
        foreach flop $station_2 {
          if {![is_flop $flop]} continue
          place_centred $flop [expr {$centre_x + $side_x * $channel / 4}] [expr {([lindex $first 1] + $centre_y) / 2}]
        }
        continue
      }
      set enables {}
      set points {}
      foreach flop $station_2 {
        if {![is_flop $flop]} continue
        if {[string match {*.enable_q*} [$flop getName]]} {
          lappend enables $flop
          continue
        }
        set targets [linked_flop_points $flop]
        if {![llength $targets]} continue
        set reach {}
        foreach point $targets {
          set offset [expr {([lindex $point 0] - $centre_x) * $side_x}]
          if {$offset > 0} {
            lappend reach $offset
          }
        }
        set x $centre_x
        if {[llength $reach]} {
          set x [expr {$centre_x + $side_x * [tcl::mathfunc::min {*}$reach] / 2.0}]
        }
        place_centred $flop $x [expr {$centre_y + $side_y * $channel / 4}]
        lappend points [list $x [expr {$centre_y + $side_y * $channel / 4}]]
      }
      foreach flop $enables {
        place_centred $flop {*}[mean_point $points]
      }
    }
    vertical {
      # Each flop stands in the vertical channel halfway between its station 1 and the centre
      foreach flop $station_2 {
        if {![is_flop $flop]} continue
        place_centred $flop [expr {$centre_x + $side_x * $channel / 4}] [expr {([lindex $first 1] + $centre_y) / 2}]
      }
    }
  }
}
place_array [instances_under u_crossbar.reset_q] $centre_x $centre_y 2

# Place sample stations 1 and the register bus stations in the strip, for each half of the
# cluster halfway between the horizontal channel and the middle of its partitions. Their buses
# then leave the channel at the pin corners and cross over the partitions on M6, because the east
# arm of the channel has no tracks left beside the crossbar.
set rise [expr {[info exists ::env(STRIP_STATION_RISE)] ? $::env(STRIP_STATION_RISE) : 0.25}]
set half_offset [expr {($centre_y - $cluster_south + $channel / 2) * $rise}]
foreach {side members} {-1 {0 1} 1 {2 3}} {
  set cells {}
  foreach index $members {
    lappend cells {*}[instances_under "g_shard\[$index\].u_sample_station_1."]
    lappend cells {*}[instances_under "g_csr\[$index\].u_request_station."]
    lappend cells {*}[instances_under "g_csr\[$index\].u_response_station."]
  }
  place_array $cells [expr {$cluster_east + $channel}] [expr {$centre_y + $side * $half_offset}] [expr {2 * $channel}]
}

foreach shard {0 1 2 3} {
  set points {}
  set bank_west {}
  foreach macro [instances_under "u_estimator.g_bank\[$shard\].u_bank.g_macro"] {
    lappend points [box_centre [$macro getBBox]]
    set west [microns [[$macro getBBox] xMin]]
    if {$bank_west eq "" || $west < $bank_west} {
      set bank_west $west
    }
  }
  place_array [instances_under "g_shard\[$shard\].u_sample_station_2."] \
    [expr {($cluster_east + $bank_west) / 2}] [lindex [mean_point $points] 1] $channel
}

# Legalize the designed cells and hold them
detailed_placement
foreach inst $designed {
  $inst setPlacementStatus FIRM
}
puts "fixed [llength $designed] station and port cells"
