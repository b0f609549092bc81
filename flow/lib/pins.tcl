# Pin rows

# Ports of one bus in bit order, scalars as they are
proc bus_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      return [list $port]
    }
    if {[regexp "^$name\\\[(\\d+)\\\]$" $port -> index]} {
      lappend bits [list $index $port]
    }
  }
  if {![llength $bits]} {
    error "no port named $name"
  }
  lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

# Spread ports evenly along one die edge, on tracks of the layer, from one end to the other
proc place_pin_row {ports edge layer from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set vertical [expr {$edge in {north south}}]
  set grid [lindex [$block findTrackGrid $tech_layer] 0]
  if {$vertical} {
    set origin [microns [lindex [$grid getGridX] 0]]
    set pitch [microns [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]]
  } else {
    set origin [microns [lindex [$grid getGridY] 0]]
    set pitch [microns [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]]
  }
  set count [llength $ports]
  set step [expr {($to - $from) / $count}]
  if {abs($step) < 2 * $pitch} {
    error "$count pins do not fit on $layer between $from and $to"
  }
  switch $edge {
    north { set fixed [microns [$die yMax]] }
    south { set fixed [microns [$die yMin]] }
    east { set fixed [microns [$die xMax]] }
    west { set fixed [microns [$die xMin]] }
  }
  set used {}
  foreach port $ports {
    set along [expr {$from + ([llength $used] + 0.5) * $step}]
    set track [expr {round(($along - $origin) / $pitch)}]
    set along [expr {$origin + $track * $pitch}]
    lappend used $along
    if {$vertical} {
      place_pin -pin_name $port -layer $layer -location [list $along $fixed] -force_to_die_boundary
    } else {
      place_pin -pin_name $port -layer $layer -location [list $fixed $along] -force_to_die_boundary
    }
  }
  puts "placed $count pins on the $edge edge ($layer), [format %.3f [expr {abs($step)}]] um apart"
}
