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
