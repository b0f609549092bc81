# Macro clocks

# Take the clock pins of the macros of the given masters off their nets, and return each pin with
# the port or gate output that drove it, since the tree builder replaces the nets
proc detach_macro_clocks {masters} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set source {}
      foreach bterm [$net getBTerms] {
        set source [list port [$bterm getName]]
      }
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          set source [list pin [[$driver getInst] getName] [[$driver getMTerm] getName]]
        }
      }
      if {$source eq ""} {
        error "no driver on the clock net of [$inst getName]"
      }
      lappend detached [list $iterm $source]
      $iterm disconnect
    }
  }
  puts "took [llength $detached] macro clock pins off the tree"
  return $detached
}

# Clock buffers whose output reaches register clock pins, in the tree below a net. The walk goes
# through buffers only, so registers behind a clock gate belong to another branch.
proc leaf_buffers {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set driver_is_leaf 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } elseif {[string match SDF* $master] || [string match DFF* $master]} {
          set driver_is_leaf 1
        }
      }
      if {$driver_is_leaf} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend leaves [$iterm getInst]
          }
        }
      }
    }
    set nets $next
  }
  lsort -unique $leaves
}

# Give each detached macro clock pin a buffer of its own beside the nearest leaf buffer of its
# old net's tree, driven from that leaf's input net, so the macro is clocked with the registers
# of that leaf
proc hang_macro_clocks {detached} {
  set block [ord::get_db_block]
  set count 0
  foreach entry $detached {
    lassign $entry iterm source
    if {[lindex $source 0] eq "port"} {
      set net [[$block findBTerm [lindex $source 1]] getNet]
    } else {
      set net [[[$block findInst [lindex $source 1]] findITerm [lindex $source 2]] getNet]
    }
    set leaves [leaf_buffers $net]
    if {![llength $leaves]} {
      error "no leaf buffer below [$net getName] for [[$iterm getInst] getName]"
    }
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best {}
    set best_distance {}
    foreach leaf $leaves {
      lassign [$leaf getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    # A branch without buffers takes the macro on its own net
    if {![string match BUF* [[$best getMaster] getName]]} {
      $iterm connect $net
      incr count
      continue
    }
    set leaf_input {}
    foreach leaf_iterm [$best getITerms] {
      if {[$leaf_iterm isInputSignal]} {
        set leaf_input [$leaf_iterm getNet]
      }
    }
    set name [string map {/ _ . _ \[ _ \] _ \\ {}} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
    set buffer [odb::dbInst_create $block [$best getMaster] macro_clock_$name]
    set output [odb::dbNet_create $block macro_clock_net_$name]
    $output setSigType CLOCK
    foreach buffer_iterm [$buffer getITerms] {
      if {[$buffer_iterm isInputSignal]} {
        $buffer_iterm connect $leaf_input
      } elseif {[$buffer_iterm isOutputSignal]} {
        $buffer_iterm connect $output
      }
    }
    $iterm connect $output
    # Stand the buffer just off the macro beside its pin, above or below it, where the rows are
    set macro_box [[$iterm getInst] getBBox]
    set gap [dbu 1.5]
    if {$pin_y > ([$macro_box yMin] + [$macro_box yMax]) / 2} {
      set y [expr {[$macro_box yMax] + $gap}]
    } else {
      set y [expr {[$macro_box yMin] - $gap - [[$buffer getMaster] getHeight]}]
    }
    $buffer setLocation [expr {$pin_x - [[$buffer getMaster] getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    incr count
  }
  global_connect
  puts "hung $count macro clock pins on buffers beside the register tree's leaves"
}

# Balancing the top's branches to the partitions' port registers

# The clock arrival at a pin at one corner, midway between its early and late derated times
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]: $text"
  }
  expr {($early + $late) / 2}
}

# The tree below a net, as nodes: each clock buffer or clock gate, with its parent node, its input
# pin, the nodes it drives, the register clock pins it drives and the partitions that it drives
proc clock_nodes {net} {
  set parents {}
  set inputs {}
  set children {}
  set registers {}
  set partitions {}
  set pending [list [list "" $net]]
  while {[llength $pending]} {
    set next {}
    foreach entry $pending {
      lassign $entry parent net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set master_name [$master getName]
        set name [$inst getName]
        if {[string match BUF* $master_name] || [string match ICG* $master_name]} {
          dict set parents $name $parent
          dict set inputs $name [[$iterm getMTerm] getName]
          dict set children $name {}
          dict set registers $name {}
          dict set partitions $name 0
          if {$parent ne ""} {
            dict lappend children $parent $name
          }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [list $name [$output getNet]]
            }
          }
        } elseif {$parent eq ""} {
          continue
        } elseif {$master_name in $::env(BALANCE_BLOCKS)} {
          dict incr partitions $parent
        } elseif {[string match SDF* $master_name] || [string match DFF* $master_name]} {
          dict lappend registers $parent "$name/[[$iterm getMTerm] getName]"
        }
      }
    }
    set pending $next
  }
  dict create parents $parents inputs $inputs children $children registers $registers partitions $partitions
}

# Delay the branches of the tree whose registers are clocked earlier than the target, in ps at the
# corner given. A branch that reaches a partition keeps its timing. From the root down, each
# branch whose registers' mean arrival lies more than half a buffer's delay before the target gets
# buffers at its input, the shortfall in whole buffers; the branches below it then see the rest.
# A branch is delayed only as far as nine in ten of its registers stay within the skew limit
# after the target.
proc delay_early_branches {root_net target corner buffer unit limit} {
  set tree [clock_nodes $root_net]
  set parents [dict get $tree parents]
  set children [dict get $tree children]
  set arrivals {}
  dict for {name pins} [dict get $tree registers] {
    foreach pin $pins {
      dict set arrivals $pin [clock_arrival [get_pins $pin] $corner]
    }
  }
  # Gather each node's registers and partitions below it, the deepest nodes first
  set depth {}
  foreach name [dict keys $parents] {
    set level 0
    set parent [dict get $parents $name]
    while {$parent ne ""} {
      incr level
      set parent [dict get $parents $parent]
    }
    lappend depth [list $level $name]
  }
  set below {}
  set blocked {}
  foreach entry [lsort -integer -decreasing -index 0 $depth] {
    set name [lindex $entry 1]
    set times [lmap pin [dict get $tree registers $name] { dict get $arrivals $pin }]
    set partitions [dict get $tree partitions $name]
    foreach child [dict get $children $name] {
      lappend times {*}[dict get $below $child]
      incr partitions [dict get $blocked $child]
    }
    dict set below $name $times
    dict set blocked $name $partitions
  }
  # Walk from the top nodes down, carrying the delay already added above
  set inserted 0
  set pending {}
  dict for {name parent} $parents {
    if {$parent eq ""} {
      lappend pending [list $name 0.0]
    }
  }
  set microns [[ord::get_db_tech] getDbUnitsPerMicron]
  while {[llength $pending]} {
    set next {}
    foreach entry $pending {
      lassign $entry name added
      set times [lsort -real [dict get $below $name]]
      set count [llength $times]
      set buffers 0
      if {$count && ![dict get $blocked $name]} {
        set mean [expr {[tcl::mathop::+ {*}$times] / $count + $added}]
        set upper [expr {[lindex $times [expr {int(0.9 * ($count - 1))}]] + $added}]
        set shortfall [expr {min($target - $mean, $target + $limit - $upper)}]
        set buffers [expr {int(round($shortfall / $unit))}]
      }
      if {$buffers > 0} {
        set inst [[ord::get_db_block] findInst $name]
        set pin [get_pins $name/[dict get $tree inputs $name]]
        lassign [$inst getLocation] x y
        for {set i 0} {$i < $buffers} {incr i} {
          insert_buffer -buffer_cell $buffer -load_pins $pin -buffer_name clock_delay \
            -net_name clock_delay_net -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]]
        }
        incr inserted $buffers
        set added [expr {$added + $buffers * $unit}]
      }
      foreach child [dict get $children $name] {
        lappend next [list $child $added]
      }
    }
    set pending $next
  }
  puts "put $inserted delay buffers on the branches clocked before [format %.1f $target] ps at $corner"
  return $inserted
}

# The clock insertion that a block's timing view adds at the given input slew over that on an
# ideal edge, as the mean of its shortest and longest clock tree paths for a rising clock
proc view_slew_delay {lib_file pin_name slew} {
  set source [open $lib_file]
  set lines [split [read $source] \n]
  close $source
  set indexes {}
  set template ""
  set in_pin 0
  set type ""
  set tables {}
  foreach line $lines {
    if {[regexp {lu_table_template\((\w+)\)} $line -> name]} {
      set template $name
    } elseif {$template ne "" && [regexp {index_1\("([-0-9.,]+)"\)} $line -> numbers]} {
      dict set indexes $template [split $numbers ,]
      set template ""
    } elseif {[regexp {^\s*pin\s*\("?([^")]+)"?\)} $line -> name]} {
      set in_pin [expr {$name eq $pin_name}]
    } elseif {$in_pin && [regexp {timing_type : (min_clock_tree_path|max_clock_tree_path);} $line -> type]} {
    } elseif {$in_pin && $type ne "" && [regexp {cell_rise\((\w+)\)} $line -> name]} {
      set table_template $name
    } elseif {$in_pin && $type ne "" && [info exists table_template] && [regexp {values\("([-0-9.,]+)"\)} $line -> numbers]} {
      dict set tables $type [list [dict get $indexes $table_template] [split $numbers ,]]
      set type ""
      unset table_template
    }
  }
  if {[dict size $tables] != 2} {
    error "found [dict size $tables] of the two clock tree path tables of pin $pin_name in $lib_file"
  }
  set added 0.0
  dict for {type table} $tables {
    lassign $table index values
    set last [expr {[llength $index] - 1}]
    if {$slew > [lindex $index $last]} {
      error "slew $slew lies beyond the clock tree path table of $lib_file"
    }
    for {set i 1} {$i < $last && [lindex $index $i] < $slew} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    set at [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    set added [expr {$added + ($at - [lindex $values 0]) / 2}]
  }
  return $added
}

# Give a clock buffer a copy of its parent to itself, so that the parent's other loads no longer
# slow it. The copy stands on the parent until detailed placement legalizes it, and its net takes
# the rule of the parent's net. Both nets are marked for routing again in ::touched.
proc clone_clock_parent {name parent} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set parent_inst [$block findInst $parent]
  set copy_name clock_copy_$name
  set copy [odb::dbInst_create $block [$parent_inst getMaster] $copy_name]
  set net [odb::dbNet_create $block clock_copy_net_$name]
  $net setSigType CLOCK
  foreach iterm [$parent_inst getITerms] {
    if {[$iterm isInputSignal]} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect $net
      set rule [[$iterm getNet] getNonDefaultRule]
      if {$rule ne "NULL"} {
        $net setNonDefaultRule $rule
      }
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  $copy setLocation {*}[$parent_inst getLocation]
  $copy setOrient [$parent_inst getOrient]
  $copy setPlacementStatus PLACED
  global_connect
  lappend ::touched $parent $name
  return $copy_name
}

# Speed up the leaves of the tree whose registers are clocked late. A late leaf takes the faster
# cell, or its parent does where the leaf has it already, or else the leaf gets a copy of its
# parent. The larger inputs slow the leaves beside them, so the walk times the tree again and
# repeats for the given number of passes, and ends by naming each leaf still late.
proc speed_late_leaves {root_net latest corner faster passes} {
  set total 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set tree [clock_nodes $root_net]
    set swapped {}
    dict for {name pins} [dict get $tree registers] {
      if {![llength $pins]} continue
      set times [lmap pin $pins { clock_arrival [get_pins $pin] $corner }]
      set last [tcl::mathfunc::max {*}$times]
      if {$last <= $latest} continue
      set node $name
      set master [[[[ord::get_db_block] findInst $node] getMaster] getName]
      if {$master eq $faster} {
        set node [dict get $tree parents $name]
        if {$node eq ""} {
          puts [format "  %s: no parent to speed up for %d registers up to %.1f ps" $name [llength $pins] $last]
          continue
        }
        # Leave a parent changed in this pass for the next
        if {[dict exists $swapped $node]} continue
        set master [[[[ord::get_db_block] findInst $node] getMaster] getName]
        if {$master eq $faster} {
          # Where the parent has the faster cell too, a parent that drives other loads as well
          # gets a copy of itself that drives this leaf alone
          if {[llength [dict get $tree children $node]] + [llength [dict get $tree registers $node]] < 2} {
            puts [format "  %s: no faster cell left for %d registers up to %.1f ps" $name [llength $pins] $last]
            continue
          }
          set copy [clone_clock_parent $name $node]
          dict set swapped $node [format "%s copied as %s for %s alone (%d registers up to %.1f ps)" \
            $node $copy $name [llength $pins] $last]
          continue
        }
      }
      if {![string match BUF* $master]} {
        puts [format "  %s: %s is not a buffer, left for %d registers up to %.1f ps" $name $node [llength $pins] $last]
        continue
      }
      replace_cell [get_cells $node] $faster
      dict set swapped $node [format "%s (%s, for %d registers up to %.1f ps)" $node $master [llength $pins] $last]
    }
    puts "pass $pass gave [dict size $swapped] clock buffers above registers clocked after [format %.1f $latest] ps at $corner the cell $faster"
    foreach entry [dict values $swapped] {
      puts "  $entry"
    }
    incr total [dict size $swapped]
    if {![dict size $swapped]} break
  }

  # Name the leaves still late
  set late 0
  dict for {name pins} [dict get [clock_nodes $root_net] registers] {
    if {![llength $pins]} continue
    set last [tcl::mathfunc::max {*}[lmap pin $pins { clock_arrival [get_pins $pin] $corner }]]
    if {$last > $latest} {
      puts [format "  %s still late: %d registers up to %.1f ps" $name [llength $pins] $last]
      incr late
    }
  }
  puts "$late leaves still have registers clocked after [format %.1f $latest] ps at $corner"
  return $total
}
