# Supply feed points for the IR-drop check

# The top is fed from flip-chip bumps on M9. Each rail's bumps stand on a grid of BUMP_PITCH um,
# the two rails staggered by half a pitch, and each bump is a pad of PAD_SIZE um that feeds every
# M9 strap of its own net under it, at points one um apart along the pad. A partition is fed where
# the top's M6 straps cross its M5 straps, every TOP_STRAP_PITCH um.
set design $::env(DESIGN_NAME)
set output $::env(SOURCES_FILE)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
set def $::env(RESULTS_DIR)/2_2_pdn.def
if {![file exists $def]} {
  error "missing $def"
}
read_def $def
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Collect the straps of each supply net on one layer, as {low high} spans across them and
# {start end} along them, in um
proc straps {net_name layer_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set found {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} continue
      set box [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      lappend found [lmap value $box { expr {double($value) / $units} }]
    }
  }
  if {![llength $found]} {
    error "no $layer_name strap on $net_name"
  }
  return $found
}

# Keep the points that lie on a strap, one um in from its ends
proc on_strap {straps x y} {
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 + 1 && $y <= $y1 - 1} {
      return 1
    }
  }
  return 0
}

set sources {}
switch $design {
  rtt_top {
    set layer M9
    set pitch $::env(BUMP_PITCH)
    set pad $::env(PAD_SIZE)
    set height [expr {double([$die dy]) / $units}]
    set rows [expr {int(floor($height / $pitch))}]
    set y_start [expr {($height - ($rows - 1) * $pitch) / 2}]
    foreach net {VDD VSS} shift {0 1} {
      # Put the bump columns of each rail a bump pitch apart from its first strap, each on the strap
      # nearest its place, and move the other rail's rows by half a pitch
      set net_straps [lsort -real -index 0 [straps $net $layer]]
      set first [lindex $net_straps 0]
      set column_x [expr {([lindex $first 0] + [lindex $first 2]) / 2}]
      set columns {}
      while {$column_x < double([$die xMax]) / $units} {
        set nearest [lindex $net_straps 0]
        foreach strap $net_straps {
          set distance [expr {abs(([lindex $strap 0] + [lindex $strap 2]) / 2 - $column_x)}]
          if {$distance < abs(([lindex $nearest 0] + [lindex $nearest 2]) / 2 - $column_x)} {
            set nearest $strap
          }
        }
        if {[lsearch -exact $columns $nearest] < 0} {
          lappend columns $nearest
        }
        set column_x [expr {$column_x + $pitch}]
      }
      set points {}
      set bumps 0
      foreach column $columns {
        set bump_x [expr {([lindex $column 0] + [lindex $column 2]) / 2}]

        # Feed every strap of the net that lies whole under the pad
        set under {}
        foreach strap $net_straps {
          lassign $strap x0 y0 x1 y1
          if {$x0 >= $bump_x - $pad / 2 && $x1 <= $bump_x + $pad / 2} {
            lappend under $strap
          }
        }
        for {set row 0} {$row < $rows} {incr row} {
          set bump_y [expr {$y_start + ($row + $shift / 2.0) * $pitch}]
          set fed 0
          foreach strap $under {
            set strap_x [expr {([lindex $strap 0] + [lindex $strap 2]) / 2}]
            for {set offset [expr {-$pad / 2}]} {$offset <= $pad / 2} {set offset [expr {$offset + 1}]} {
              set y [expr {$bump_y + $offset}]
              if {[on_strap [list $strap] $strap_x $y]} {
                lappend points [list $strap_x $y]
                set fed 1
              }
            }
          }
          incr bumps $fed
        }
      }
      if {!$bumps} {
        error "no $net bump meets a $net strap"
      }
      dict set sources $net $points
      puts "$net: $bumps bumps, [llength $points] feed points on $layer"
    }
  }
  rtt_partition {
    set layer M5
    set pitch $::env(TOP_STRAP_PITCH)
    set height [expr {double([$die dy]) / $units}]
    foreach net {VDD VSS} {
      set points {}
      foreach strap [straps $net $layer] {
        lassign $strap x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        for {set y [expr {$pitch / 4}]} {$y < $height} {set y [expr {$y + $pitch}]} {
          if {[on_strap [list $strap] $x $y]} {
            lappend points [list $x $y]
          }
        }
      }
      if {![llength $points]} {
        error "no feed point on $net"
      }
      dict set sources $net $points
      puts "$net: [llength $points] feed points on $layer"
    }
  }
  default {
    error "no supply feed for $design"
  }
}

# Write them as the sign-off configuration's power sources
set file [open $output w]
puts $file "# Supply feed points of $design, generated by flow/power_sources.tcl (make power-sources)"
puts $file "\[power\]"
foreach net {VDD VSS} {
  set entries [lmap point [dict get $sources $net] { format {["%s", %.3f, %.3f]} $layer {*}$point }]
  puts $file "sources.$net = \[\n  [join $entries ",\n  "]\n\]"
}
close $file
puts "wrote $output"
