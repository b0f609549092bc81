# Bus plan of the routed top

source $::env(FLOW_LIB)/stage.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [setting BUS_PLAN_DB $::env(RESULTS_DIR)/6_final.odb]
set parasitics [setting BUS_PLAN_SPEF [file rootname $database].spef]
set constraints [setting BUS_PLAN_SDC [file rootname $database].sdc]
set definitions [setting BUS_PLAN_BUSES flow/bus_plan_buses.tcl]
set output [setting BUS_PLAN_OUT doc/bus_plan.rst]
# The specification's shift clock, since the functional constraints are read
set shift_cycle 10000.0

# Refuse missing inputs before any work
foreach {kind file} [list database $database parasitics $parasitics constraints $constraints "bus list" $definitions] {
  if {![file readable $file]} {
    puts "FAIL: missing $kind $file"
    exit 1
  }
}

# Read the bus list
set buses {}
proc bus {name width route hops} {
  set ::current_bus $name
  dict set ::buses $name [dict create width $width route $route hops {}]
  eval $hops
}
proc cycle {mode} {
  dict set ::buses $::current_bus cycle $mode
}
proc hop {name sources sinks {logic 2}} {
  if {"any" in $sources || "any" in $sinks} {
    set logic 0
  }
  dict with ::buses $::current_bus {
    lappend hops [dict create name $name sources $sources sinks $sinks logic $logic]
  }
}
source $definitions
puts "bus plan: [dict size $buses] buses from $definitions"

# Load the routed top with its parasitics
read_libraries
read_db $database
read_sdc $constraints
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $parasitics
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set cycle [get_property [lindex [all_clocks] 0] period]
puts "bus plan: read $database, $parasitics and $constraints, clock period $cycle ps"

proc plain {name} {
  string map {\\ {}} $name
}

proc add {dictionary key value} {
  upvar $dictionary target
  if {[dict exists $target $key]} {
    dict set target $key [expr {[dict get $target $key] + $value}]
  } else {
    dict set target $key $value
  }
}

proc um {value} {
  expr {double($value) / [$::block getDbUnitsPerMicron]}
}

# Index the cells by kind and plain name
set flops {}
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend blocks $inst
    continue
  }
  if {[$master isSequential]} {
    lappend flops [list [plain [$inst getName]] $inst]
  }
}
puts "bus plan: [llength $flops] registers and [llength $blocks] blocks"

proc is_repeater {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc is_logic {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![$master isSequential] && [$master getType] eq "CORE"
        && ![string match ICG* [$master getName]] && ![string match TIE* [$master getName]]}
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Resolve an end of a hop into pins: for sources the driving pins, for sinks the loads
proc resolve_end {spec role} {
  set pins {}
  set any 0
  set kind ""
  set inst_pattern ""
  foreach token $spec {
    if {$token in {port flop pin any}} {
      set kind $token
      set inst_pattern ""
      if {$kind eq "any"} {
        set any 1
      }
      continue
    }
    set found 0
    switch $kind {
      port {
        foreach bterm [$::block getBTerms] {
          if {[string match $token [$bterm getName]] && [$bterm getNet] ne "NULL"} {
            lappend pins [list bterm $bterm]
            incr found
          }
        }
      }
      flop {
        foreach entry $::flops {
          if {![string match $token [lindex $entry 0]]} continue
          set inst [lindex $entry 1]
          if {$role eq "source"} {
            set iterm [output_pin $inst]
          } else {
            set iterm [$inst findITerm D]
          }
          if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend pins [list iterm $iterm]
            incr found
          }
        }
      }
      pin {
        if {$inst_pattern eq ""} {
          set inst_pattern $token
          continue
        }
        foreach inst $::blocks {
          if {![string match $inst_pattern [$inst getName]]} continue
          foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || ![string match $token [[$iterm getMTerm] getName]]} continue
            if {($role eq "source") == [$iterm isOutputSignal]} {
              lappend pins [list iterm $iterm]
              incr found
            }
          }
        }
      }
    }
    if {!$found} {
      error "$role '[concat $kind $inst_pattern $token]' matches nothing in the routed top"
    }
  }
  list $pins $any
}

proc pin_net {pin} {
  [lindex $pin 1] getNet
}

# Walk forward from the source nets through repeaters and up to LOGIC gates, keeping for each net
# the gates and the repeaters in series on the first way found to it
proc walk_forward {nets logic} {
  set reached {}
  set queue {}
  foreach net $nets {
    dict set reached $net {0 0}
    lappend queue $net
  }
  while {[llength $queue]} {
    set next {}
    foreach net $queue {
      lassign [dict get $reached $net] gates repeaters
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
          set step [list $gates [expr {$repeaters + 1}]]
        } elseif {[is_logic $inst] && $gates < $logic} {
          set step [list [expr {$gates + 1}] $repeaters]
        } else {
          continue
        }
        set out [output_pin $inst]
        if {$out eq "NULL"} continue
        set out_net [$out getNet]
        if {![dict exists $reached $out_net]} {
          dict set reached $out_net $step
          lappend next $out_net
        }
      }
    }
    set queue $next
  }
  return $reached
}

# Walk back from the sink nets the same way
proc walk_back {nets logic} {
  set reached {}
  set queue {}
  foreach net $nets {
    dict set reached $net 0
    lappend queue $net
  }
  while {[llength $queue]} {
    set next {}
    foreach net $queue {
      set gates [dict get $reached $net]
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
          set step $gates
        } elseif {[is_logic $inst] && $gates < $logic} {
          set step [expr {$gates + 1}]
        } else {
          continue
        }
        foreach input [$inst getITerms] {
          if {![$input isInputSignal] || [$input getNet] eq "NULL" || [$input isSpecial]} continue
          set in_net [$input getNet]
          if {[$in_net getSigType] ni {SIGNAL CLOCK}} continue
          if {![dict exists $reached $in_net]} {
            dict set reached $in_net $step
            lappend next $in_net
          }
        }
      }
    }
    set queue $next
  }
  return $reached
}

# Wire of a net by layer, in um
proc net_wire {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  $::shape_iterator begin $wire
  while {[$::shape_iterator next $::shape]} {
    if {[$::shape isVia]} continue
    set length [expr {max([$::shape getDX], [$::shape getDY]) - min([$::shape getDX], [$::shape getDY])}]
    add lengths [[$::shape getTechLayer] getName] [um $length]
  }
  return $lengths
}
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]

proc pin_point {pin} {
  set box [[lindex $pin 1] getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Net that drives a net through repeaters
proc trace_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_repeater $driver]} {
      return $net
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
}

# Pin that drives a net, and its place
proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    return [list bterm $bterm]
  }
  error "net [$net getName] has no driver"
}

proc driver_point {net} {
  pin_point [driver_pin $net]
}

# Latest arrival at a pin, or nothing where no clock reaches it
proc pin_arrival {pin clock} {
  if {$clock} {
    set value [get_property $pin arrival_max_rise]
  } else {
    set value [get_property $pin arrival_max]
  }
  if {$value eq "" || abs($value) > 1e20} {
    return ""
  }
  return $value
}

proc sta_pin {pin} {
  lassign $pin type object
  if {$type eq "bterm"} {
    return [get_ports [$object getName]]
  }
  sta::db_to_sta_pin $object
}

# Find the cluster, its channels and the places that stations can stand in
set partition_boxes [partition_boxes]
if {[dict size $partition_boxes] != 4} {
  puts "FAIL: [dict size $partition_boxes] partitions in the routed top, not four"
  exit 1
}
set boxes [dict values $partition_boxes]
set cluster [cluster_edges $partition_boxes]
set cluster_west [dict get $cluster west]
set cluster_south [dict get $cluster south]
set cluster_east [dict get $cluster east]
set cluster_north [dict get $cluster north]
set centre_x [dict get $cluster centre_x]
set centre_y [dict get $cluster centre_y]
set channel_west [tcl::mathfunc::max {*}[lmap box $boxes { expr {[lindex $box 2] < $centre_x ? [lindex $box 2] : $cluster_west} }]]
set channel_east [tcl::mathfunc::min {*}[lmap box $boxes { expr {[lindex $box 0] > $centre_x ? [lindex $box 0] : $cluster_east} }]]
set channel_south [tcl::mathfunc::max {*}[lmap box $boxes { expr {[lindex $box 3] < $centre_y ? [lindex $box 3] : $cluster_south} }]]
set channel_north [tcl::mathfunc::min {*}[lmap box $boxes { expr {[lindex $box 1] > $centre_y ? [lindex $box 1] : $cluster_north} }]]
puts [format "bus plan: cluster %.2f to %.2f by %.2f to %.2f um, channels %.3f and %.3f um" \
  $cluster_west $cluster_east $cluster_south $cluster_north [expr {$channel_east - $channel_west}] [expr {$channel_north - $channel_south}]]

proc place_of {x y} {
  if {$y < $::cluster_south} {
    return "south band"
  }
  if {$x > $::cluster_east} {
    return "east strip"
  }
  set in_vertical [expr {$x >= $::channel_west && $x <= $::channel_east}]
  set in_horizontal [expr {$y >= $::channel_south && $y <= $::channel_north}]
  if {$in_vertical && $in_horizontal} {
    return "cluster centre"
  }
  if {$in_vertical} {
    return "vertical channel"
  }
  if {$in_horizontal} {
    return "horizontal channel"
  }
  if {$y > $::cluster_north} {
    return "north edge"
  }
  return "over a partition"
}

# Measure each hop
set free_ports [setting BUS_PLAN_FREE_PORTS scan_en]
set notes {}
set net_bus {}
set results {}
dict for {bus_name bus} $buses {
  set hop_results {}
  foreach hop [dict get $bus hops] {
    set label "$bus_name, [dict get $hop name]"
    set logic [dict get $hop logic]
    if {[catch {
      lassign [resolve_end [dict get $hop sources] source] sources any_source
      lassign [resolve_end [dict get $hop sinks] sink] sinks any_sink
    } message]} {
      puts "FAIL: $label: $message"
      exit 1
    }

    # Free a port that the constraints hold constant, so that its tree can be timed; every hop
    # after it sees the port free
    set freed 0
    foreach pin $sources {
      if {[lindex $pin 0] eq "bterm" && [[lindex $pin 1] getName] in $free_ports} {
        set port [get_ports [[lindex $pin 1] getName]]
        unset_case_analysis $port
        set_input_delay 0 -clock [lindex [all_clocks] 0] $port
        dict set notes $bus_name "timed with [get_full_name $port] freed from its case analysis and arriving with the clock at the pin"
        set freed 1
      }
    }

    # Keep the nets that lie between the two ends
    set source_nets [lsort -unique [lmap pin $sources { pin_net $pin }]]
    set sink_nets [lsort -unique [lmap pin $sinks { pin_net $pin }]]
    if {!$any_source} {
      set forward [walk_forward $source_nets $logic]
    }
    if {!$any_sink} {
      set back [walk_back $sink_nets $logic]
    }
    set on_path {}
    if {$any_sink} {
      set on_path [dict keys $forward]
    } elseif {$any_source} {
      set on_path [dict keys $back]
    } else {
      foreach net [dict keys $forward] {
        if {[dict exists $back $net]} {
          lappend on_path $net
        }
      }
    }
    set on_path_set {}
    foreach net $on_path {
      dict set on_path_set $net 1
    }

    # Find the ends that the hop joins
    if {$any_sink} {
      set sinks {}
      foreach net $on_path {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          if {[is_repeater $inst]} continue
          lappend sinks [list iterm $iterm]
        }
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "OUTPUT"} {
            lappend sinks [list bterm $bterm]
          }
        }
      }
    }
    if {$any_source} {
      set sources {}
      foreach net $on_path {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal] && ![is_repeater [$iterm getInst]]} {
            lappend sources [list iterm $iterm]
          }
        }
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "INPUT"} {
            lappend sources [list bterm $bterm]
          }
        }
      }
    }
    set joined_sources [lmap pin $sources { expr {[dict exists $on_path_set [pin_net $pin]] ? $pin : [continue]} }]
    set joined_sinks [lmap pin $sinks { expr {[dict exists $on_path_set [pin_net $pin]] ? $pin : [continue]} }]
    if {![llength $joined_sources] || ![llength $joined_sinks]} {
      puts "FAIL: $label: no path from [llength $sources] sources to [llength $sinks] sinks through repeaters and $logic gates"
      exit 1
    }

    # Count repeaters and gates, and the wire by layer
    set repeaters {}
    set hold_buffers 0
    set gates 0
    set wire {}
    set series 0
    foreach net $on_path {
      dict for {layer length} [net_wire $net] {
        add wire $layer $length
      }
      if {!$any_source && [dict exists $forward $net]} {
        set series [expr {max($series, [lindex [dict get $forward $net] 1])}]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set driven_from_path 0
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && [dict exists $on_path_set [$input getNet]]} {
            set driven_from_path 1
          }
        }
        if {!$driven_from_path} continue
        if {[is_repeater $inst]} {
          dict incr repeaters [regsub {_ASAP7_75t_[RLS]+$} [[$inst getMaster] getName] {}]
          if {[string match hold* [$inst getName]]} {
            incr hold_buffers
          }
        } elseif {[is_logic $inst]} {
          incr gates
        }
      }
    }

    # Measure the longest span from a sink back to the pin that drives its repeater chain
    set span 0.0
    foreach pin $joined_sinks {
      lassign [pin_point $pin] x1 y1
      lassign [driver_point [trace_root [pin_net $pin]]] x0 y0
      set span [expr {max($span, abs($x1 - $x0) + abs($y1 - $y0))}]
    }

    # Time the hop at SS: the worst constrained path from its sources to its sinks, or else the
    # latest arrival at a sink against the pin that drives its repeater chain. A clock counts its
    # rising edge alone, and gives its skew across the sinks.
    set delay ""
    set slack ""
    set skew ""
    set clock_hop [expr {[[pin_net [lindex $joined_sources 0]] getSigType] eq "CLOCK"}]
    if {!$clock_hop} {
      set from [lmap pin $joined_sources { sta_pin $pin }]
      set to [lmap pin $joined_sinks { sta_pin $pin }]
      set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
      if {[llength $paths]} {
        set path [lindex $paths 0]
        set points [get_property $path points]
        set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        if {!$freed} {
          set slack [get_property $path slack]
        }
      }
    }
    if {$delay eq ""} {
      set arrivals {}
      foreach pin $joined_sinks {
        set arrival [pin_arrival [sta_pin $pin] $clock_hop]
        set start [pin_arrival [sta_pin [driver_pin [trace_root [pin_net $pin]]]] $clock_hop]
        if {$arrival ne "" && $start ne ""} {
          lappend arrivals [expr {$arrival - $start}]
        }
      }
      if {[llength $arrivals]} {
        set delay [tcl::mathfunc::max {*}$arrivals]
        if {$clock_hop} {
          set skew [expr {$delay - [tcl::mathfunc::min {*}$arrivals]}]
        }
      }
    }

    # Find when the clock reaches the registers at the top's ports
    set port_clock {}
    set port_registers {}
    if {[lindex [dict get $hop sources] 0] eq "port" && [lindex [dict get $hop sinks] 0] eq "flop"} {
      set port_registers [lmap pin $joined_sinks { [lindex $pin 1] getInst }]
    } elseif {[lindex [dict get $hop sinks] 0] eq "port" && [lindex [dict get $hop sources] 0] eq "flop"} {
      set port_registers [lmap pin $joined_sources { [lindex $pin 1] getInst }]
    }
    set arrivals {}
    foreach inst $port_registers {
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin eq "NULL"} continue
      set arrival [pin_arrival [sta::db_to_sta_pin $clock_pin] 1]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    if {[llength $arrivals]} {
      set port_clock [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
    }

    # Place the sink registers
    set places {}
    foreach pin $joined_sinks {
      if {[lindex $pin 0] ne "iterm"} continue
      set inst [[lindex $pin 1] getInst]
      if {[[$inst getMaster] isBlock]} continue
      lassign [pin_point $pin] x y
      dict lappend places [place_of $x $y] [list $x $y]
    }

    foreach net $on_path {
      if {![dict exists $net_bus $net]} {
        dict set net_bus $net $bus_name
      }
    }
    set total [tcl::mathop::+ 0.0 {*}[dict values $wire]]
    lappend hop_results [dict create name [dict get $hop name] sources [llength $joined_sources] sinks [llength $joined_sinks] \
      nets [llength $on_path] wire $wire total $total span $span repeaters $repeaters hold $hold_buffers gates $gates \
      series $series delay $delay slack $slack skew $skew places $places resolved [llength $sinks] port_clock $port_clock sink_kind [lindex [dict get $hop sinks] 0] \
      any_sink $any_sink]
    puts [format "bus plan: %-45s %5d -> %5d pins, %6d um of wire, %4d repeaters, delay %s ps" $label \
      [llength $joined_sources] [llength $joined_sinks] [expr {round($total)}] [tcl::mathop::+ 0 {*}[dict values $repeaters]] \
      [expr {$delay eq "" ? "untimed" : [format %.1f $delay]}]]
  }
  dict set results $bus_name $hop_results
}

# Find the routing layers of the top, and those that pass over a partition
proc layer_level {name} {
  [$::tech findLayer $name] getRoutingLevel
}
set bottom_level [layer_level $::env(MIN_ROUTING_LAYER)]
set top_level [layer_level $::env(MAX_ROUTING_LAYER)]
set partition_master [[lindex [lmap inst $blocks { expr {[[$inst getMaster] getName] eq "rtt_partition" ? $inst : [continue]} }] 0] getMaster]
set blocked {}
foreach obstruction [$partition_master getObstructions] {
  dict set blocked [[$obstruction getTechLayer] getName] 1
}
set horizontal {}
set vertical {}
set over_partition {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set level [$layer getRoutingLevel]
  if {$level < $bottom_level || $level > $top_level} continue
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lappend horizontal [$layer getName]
  } else {
    lappend vertical [$layer getName]
  }
  if {![dict exists $blocked [$layer getName]]} {
    lappend over_partition [$layer getName]
  }
}
puts "bus plan: top routes on [concat $horizontal $vertical], over the partitions on $over_partition"

# Define the channel arms and the corner of each partition at the cluster centre. A region runs
# along x or y, and its wires are counted where they cross a cut across it.
set regions {}
proc region {name axis low high cross_low cross_high layers} {
  foreach layer $layers {
    lappend ::regions [dict create name $name axis $axis low $low high $high cross_low $cross_low cross_high $cross_high layer $layer]
  }
}
region "vertical channel, south arm" y $cluster_south $channel_south $channel_west $channel_east $vertical
region "vertical channel, north arm" y $channel_north $cluster_north $channel_west $channel_east $vertical
region "horizontal channel, west arm" x $cluster_west $channel_west $channel_south $channel_north $horizontal
region "horizontal channel, east arm" x $channel_east $cluster_east $channel_south $channel_north $horizontal
dict for {name box} $partition_boxes {
  lassign $box x0 y0 x1 y1
  set half_x [expr {($x1 - $x0) / 2}]
  set half_y [expr {($y1 - $y0) / 2}]
  set corner_x [expr {$x1 < $centre_x ? $x1 - $half_x : $x0}]
  set corner_y [expr {$y1 < $centre_y ? $y1 - $half_y : $y0}]
  set side "[expr {$y1 < $centre_y ? "south" : "north"}]-[expr {$x1 < $centre_x ? "west" : "east"}]"
  set label "over $name ($side), quarter at the centre"
  region $label x $corner_x [expr {$corner_x + $half_x}] $corner_y [expr {$corner_y + $half_y}] [lmap layer $over_partition { expr {$layer in $horizontal ? $layer : [continue]} }]
  region $label y $corner_y [expr {$corner_y + $half_y}] $corner_x [expr {$corner_x + $half_x}] [lmap layer $over_partition { expr {$layer in $vertical ? $layer : [continue]} }]
}

# Collect every routed segment that runs along a region, keyed by its net and track
set units [$block getDbUnitsPerMicron]
set by_layer {}
set index 0
foreach region $regions {
  dict lappend by_layer [dict get $region layer] $index
  incr index
}
set segments [lrepeat [llength $regions] {}]
set pitches {}
foreach layer [concat $horizontal $vertical] {
  dict set pitches $layer [expr {double([[$tech findLayer $layer] getPitch]) / $units}]
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set bus_name [expr {[dict exists $net_bus $net] ? [dict get $net_bus $net] : "other"}]
  set name [$net getName]
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} continue
    set layer [[$shape getTechLayer] getName]
    if {![dict exists $by_layer $layer]} continue
    set along_x [expr {[$shape getDX] >= [$shape getDY]}]
    foreach index [dict get $by_layer $layer] {
      set region [lindex $regions $index]
      if {([dict get $region axis] eq "x") != $along_x} continue
      if {$along_x} {
        set cross [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $units}]
        set low [expr {double([$shape xMin]) / $units}]
        set high [expr {double([$shape xMax]) / $units}]
      } else {
        set cross [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $units}]
        set low [expr {double([$shape yMin]) / $units}]
        set high [expr {double([$shape yMax]) / $units}]
      }
      if {$cross < [dict get $region cross_low] || $cross > [dict get $region cross_high]} continue
      set low [expr {max($low, [dict get $region low])}]
      set high [expr {min($high, [dict get $region high])}]
      if {$low > $high} continue
      set track [expr {round($cross / [dict get $pitches $layer])}]
      lset segments $index [linsert [lindex $segments $index] end [list "$name $track" $low $high $bus_name]]
    }
  }
}

# Count the tracks that the grid leaves on a layer across a region, at the middle of its length
proc free_tracks {region} {
  set layer [$::tech findLayer [dict get $region layer]]
  set grid [$::block findTrackGrid $layer]
  set along_x [expr {[dict get $region axis] eq "x"}]
  set coordinates [expr {$along_x ? [$grid getGridY] : [$grid getGridX]}]
  set low [expr {round([dict get $region cross_low] * $::units)}]
  set high [expr {round([dict get $region cross_high] * $::units)}]
  set middle [expr {round(([dict get $region low] + [dict get $region high]) / 2 * $::units)}]
  set keep [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set straps {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        if {$along_x} {
          if {[$box xMin] > $middle || [$box xMax] < $middle} continue
          lappend straps [list [expr {[$box yMin] - $keep}] [expr {[$box yMax] + $keep}]]
        } else {
          if {[$box yMin] > $middle || [$box yMax] < $middle} continue
          lappend straps [list [expr {[$box xMin] - $keep}] [expr {[$box xMax] + $keep}]]
        }
      }
    }
  }
  set tracks 0
  set taken 0
  foreach coordinate $coordinates {
    if {$coordinate < $low || $coordinate > $high} continue
    incr tracks
    foreach strap $straps {
      if {$coordinate > [lindex $strap 0] && $coordinate < [lindex $strap 1]} {
        incr taken
        break
      }
    }
  }
  list $tracks $taken
}

# Sweep a cut along each region and keep the most tracks in use, for all nets and for each bus
proc busiest_cut {items} {
  set merged {}
  set last_key ""
  foreach item [lsort -index 0 [lsort -index 1 -real $items]] {
    lassign $item key low high bus_name
    if {$key eq $last_key && $low <= $last_high} {
      set last_high [expr {max($last_high, $high)}]
      lset merged end 2 $last_high
      continue
    }
    lappend merged [list $key $low $high $bus_name]
    set last_key $key
    set last_high $high
  }
  set events {}
  foreach item $merged {
    lassign $item key low high bus_name
    set track [lindex $key end]
    lappend events [list $low 0 $bus_name $track] [list $high 1 $bus_name $track]
  }
  set active {}
  set on_track {}
  set total 0
  set tracks 0
  set most {total 0 tracks 0}
  foreach event [lsort -command compare_events $events] {
    lassign $event position closing bus_name track
    set step [expr {$closing ? -1 : 1}]
    incr total $step
    add active $bus_name $step
    add on_track $track $step
    set count [dict get $on_track $track]
    if {$count == 1 && $step == 1} {
      incr tracks
    } elseif {$count == 0} {
      incr tracks -1
    }
    if {$tracks > [dict get $most tracks]} {
      dict set most tracks $tracks
    }
    if {$total > [dict get $most total]} {
      dict set most total $total
    }
    if {[dict get $active $bus_name] > [expr {[dict exists $most $bus_name] ? [dict get $most $bus_name] : 0}]} {
      dict set most $bus_name [dict get $active $bus_name]
    }
  }
  return $most
}
proc compare_events {a b} {
  if {[lindex $a 0] < [lindex $b 0]} {
    return -1
  }
  if {[lindex $a 0] > [lindex $b 0]} {
    return 1
  }
  expr {[lindex $a 1] - [lindex $b 1]}
}

set track_rows {}
set index 0
foreach region $regions {
  lassign [free_tracks $region] tracks taken
  set most [busiest_cut [lindex $segments $index]]
  lappend track_rows [dict merge $region [dict create tracks $tracks taken $taken most $most]]
  puts [format "bus plan: %-55s %s %4d tracks, %4d under the grid, %4d nets on %4d tracks" [dict get $region name] [dict get $region layer] $tracks $taken [dict get $most total] [dict get $most tracks]]
  incr index
}

# Look for feedthroughs in the partition view, which all four instances share
set partition_view [get_lib_cells -quiet */rtt_partition]
set feedthroughs {}
set arcs 0
if {[llength $partition_view] != 1} {
  puts "FAIL: no single timing view of rtt_partition"
  exit 1
}
foreach arc_set [$partition_view timing_arc_sets] {
  incr arcs
  if {[$arc_set role] in {combinational {tristate enable} {tristate disable}}} {
    lappend feedthroughs "[[$arc_set from] name] to [[$arc_set to] name]"
  }
}
set instances [llength [dict keys $partition_boxes]]
puts "bus plan: [llength $feedthroughs] feedthroughs among $arcs arcs of the view shared by $instances partitions"

# Name the layout and the checkout that the figures come from
set commit [exec git rev-parse --short HEAD]
if {[exec git status --porcelain -- rtl designs constraints flow tools Makefile] ne ""} {
  append commit " with uncommitted changes"
}
set written [clock format [file mtime $database] -format "%Y-%m-%d %H:%M" -gmt 1]
set stamp_file [file join [file dirname $database] stamps final]
set stamp [expr {[file readable $stamp_file] ? "final-stage input checksum [string range [string trim [exec cat $stamp_file]] 0 11]" : "no final-stage stamp"}]
# The violations that the route stage left, and those that the ECO's route left where it ran
proc router_violations {report} {
  llength [regexp -all -inline -line {^violation type} [exec cat $report]]
}
set route_report [file join [file dirname $database] reports 5_route_drc.rpt]
set eco_report [file join [file dirname $database] reports 5_3_eco_drc.rpt]
set route_note ""
if {[file readable $route_report]} {
  set route_note " Its detailed route left [router_violations $route_report] router violations ([file tail $route_report])"
  if {[file readable $eco_report]} {
    append route_note ", and the ECO's route [router_violations $eco_report] ([file tail $eco_report])"
  }
  append route_note "."
}

proc cell {text} {
  string map {"\n" " "} $text
}

proc table {caption header rows} {
  set text ".. list-table:: $caption\n   :header-rows: 1\n\n"
  foreach row [linsert $rows 0 $header] {
    set first 1
    foreach column $row {
      append text [expr {$first ? "   * - " : "     - "}] [cell $column] "\n"
      set first 0
    }
  }
  return "$text\n"
}

proc ps {value} {
  if {$value eq ""} {
    return "untimed"
  }
  format %.0f $value
}

# Describe the stations, the latency and the hops of each bus
set bus_rows {}
set hop_rows {}
set clock_rows {}
dict for {bus_name bus} $buses {
  set stations {}
  set registers 0
  set last_sink ""
  set bus_cycle [expr {[dict exists $bus cycle] && [dict get $bus cycle] eq "shift" ? $shift_cycle : $cycle}]
  set last_hop [lindex [dict get $bus hops] end]
  foreach hop [dict get $bus hops] result [dict get $results $bus_name] {
    set last_sink [dict get $result sink_kind]
    set station [expr {[string match {* to station*} [dict get $hop name]] || ($last_sink eq "flop" && $hop ne $last_hop)}]
    if {$last_sink in {flop pin} && ![dict get $result any_sink] && [dict get $result skew] eq ""} {
      incr registers
    }
    if {$station && ![dict get $result any_sink]} {
      set where {}
      dict for {place points} [dict get $result places] {
        set xs [lmap point $points { lindex $point 0 }]
        set ys [lmap point $points { lindex $point 1 }]
        lappend where [format "%s (%d, x %.0f to %.0f, y %.0f to %.0f)" $place [llength $points] \
          [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
      }
      set station [regsub {^.* to } [dict get $result name] {}]
      lappend stations "$station: [join $where {, }]"
    }
    set layers {}
    set total [dict get $result total]
    foreach {layer length} [lsort -stride 2 -index 1 -real -decreasing [dict get $result wire]] {
      if {$total > 0 && $length / $total >= 0.05} {
        lappend layers "$layer [format %.0f [expr {100 * $length / $total}]]%"
      }
    }
    set cells {}
    set count 0
    foreach {master number} [lsort -stride 2 -index 1 -integer -decreasing [dict get $result repeaters]] {
      incr count $number
      if {[llength $cells] < 3} {
        lappend cells "$master $number"
      }
    }
    set repeater_text "none"
    if {$count} {
      set repeater_text "$count, of them [dict get $result hold] for hold; [join $cells {, }]"
      if {[dict get $result series]} {
        append repeater_text "; at most [dict get $result series] in series"
      }
    }
    if {[dict get $result gates]} {
      append repeater_text "; [dict get $result gates] logic gates"
    }
    set pins "[dict get $result sources] to [dict get $result sinks]"
    if {![dict get $result any_sink] && [dict get $result sinks] < [dict get $result resolved]} {
      append pins " (of [dict get $result resolved] named)"
    }
    set sinks [dict get $result sinks]
    set wire_text [format "%.0f in all, %.0f a sink, span %.0f" $total [expr {$total / max($sinks, 1)}] [dict get $result span]]
    set delay [dict get $result delay]
    if {[dict get $result skew] ne ""} {
      set delay_text "insertion [ps $delay], skew [ps [dict get $result skew]]"
    } elseif {$delay ne ""} {
      set delay_text "[ps $delay] ([format %.0f [expr {100 * $delay / $bus_cycle}]]% of [format %.2f [expr {$bus_cycle / 1000}]] ns)"
    } else {
      set delay_text "untimed"
    }
    if {[llength [dict get $result port_clock]]} {
      lassign [dict get $result port_clock] mean earliest latest count
      lappend clock_rows [list $bus_name [dict get $result name] $count [ps $mean] [ps $earliest] [ps $latest] [ps [expr {$latest - $mean}]]]
    }
    set slack [dict get $result slack]
    lappend hop_rows [list $bus_name [dict get $result name] $pins $wire_text [join $layers {, }] $repeater_text $delay_text \
      [expr {$slack eq "" ? "not checked" : [format %.1f $slack]}]]
  }
  if {$registers} {
    set latency $registers
  } else {
    set latency "none, wire and repeaters"
  }
  lappend bus_rows [list $bus_name [dict get $bus width] [dict get $bus route] \
    [expr {[llength $stations] ? [join $stations {; }] : "none"}] $latency]
}

# Describe the tracks on each region and layer
set track_rows_text {}
foreach row $track_rows {
  set most [dict get $row most]
  set used [dict get $most total]
  set users {}
  foreach {bus_name count} [lsort -stride 2 -index 1 -integer -decreasing [dict remove $most total tracks]] {
    if {$count > 0} {
      lappend users "$bus_name $count"
    }
  }
  set left [expr {[dict get $row tracks] - [dict get $row taken]}]
  lappend track_rows_text [list [dict get $row name] [dict get $row layer] [dict get $row tracks] [dict get $row taken] $left \
    "$used ([format %.0f [expr {100.0 * $used / max($left, 1)}]]%)" [dict get $most tracks] [join $users {, }]]
}

# Write the page
set text ".. Generated by make bus-plan (flow/bus_plan.tcl with flow/bus_plan_buses.tcl). Do not edit by hand.\n\n"
append text "These figures are generated by ``make bus-plan``, which queries ``$database`` with its parasitics and constraints "
append text "(written $written UTC, $stamp) from the checkout at commit ``$commit``.$route_note "
append text "Timing is at SS from the extracted wires in the functional mode, with the partitions timed through their views.\n\n"
append text [table "Top-level buses" {Bus Width {From, to} {Stations, where their registers stand (count)} {Latency (cycles)}} $bus_rows]
append text "A hop runs from the registers or pins that drive it, through its repeaters and any logic that the RTL puts there, to the next registers or pins. "
append text "Wire is routed length in um, and the span is the longest distance from a sink back to the pin that drives its repeater chain. "
append text "Delay is the worst path from the driving pin to the sink, and slack is that of the worst path against the cycle and the partitions' budgets.\n\n"
append text [table "Hops" {Bus Hop {Pins (sources to sinks)} {Wire (um)} Layers Repeaters {Delay (ps)} {Slack (ps)}} $hop_rows]
append text "The registers at the top's ports are clocked at these times after the clock pin, at SS on the extracted tree. "
append text "The port budgets count from their mean arrival, as the constraints set them.\n\n"
append text [table "Clock at the port registers" {Bus Hop Registers {Mean (ps)} {Earliest (ps)} {Latest (ps)} {Latest after the mean (ps)}} $clock_rows]
dict for {bus_name note} $notes {
  append text "The $bus_name hop is $note.\n\n"
}
append text "Each channel arm and the quarter of each partition at the cluster centre is cut across at every point along its length, and the busiest cut gives the nets that cross it. "
append text "Where two nets cross a cut on one track, the route has a short there, so tracks in use can be fewer than the nets. "
append text "Each bus is counted at its own busiest cut, so the buses' counts need not add up to the total. "
append text "Tracks are those of the layer's grid across the region, and the power grid takes those within a spacing of its straps at the middle of the region. "
append text "Over a partition only [join $over_partition { and }] are the top's.\n\n"
append text [table "Tracks at the busiest cut" {Region Layer Tracks {Power grid} Left {Nets crossing (share of left)} {Tracks in use} {Nets of each bus}} $track_rows_text]
if {[llength $feedthroughs]} {
  append text "The partition's timing view has [llength $feedthroughs] feedthroughs: [join $feedthroughs {, }].\n"
} else {
  append text "The partition's timing view has no feedthrough among its $arcs arcs, and the $instances partition instances share it as one master, so a feedthrough would be the same in all four. "
  append text "``make check-targets`` fails on any feedthrough in the partition's netlist or view.\n"
}

set temporary "$output.partial"
file mkdir [file dirname $output]
set file [open $temporary w]
puts -nonewline $file $text
close $file
file rename -force $temporary $output
puts "bus plan: wrote $output"
