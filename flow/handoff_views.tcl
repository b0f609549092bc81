# Hand-off netlists and constraints of a level

source $::env(FLOW_LIB)/stage.tcl
read_libraries
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set level $::env(DESIGN_NAME)
set folder $::env(HANDOFF_DIR)
set mode $::env(MODE)

# Write the netlists in the functional session only, one with every cell and one without the
# cells that have no function (taps, fill, decap and end caps)
if {$mode eq "func"} {
  set physical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
      dict incr physical [$master getName]
    }
  }
  write_verilog $folder/${level}_physical.v
  write_verilog -remove_cells [dict keys $physical] $folder/$level.v
  puts "$level: wrote ${level}_physical.v and $level.v without [tcl::mathop::+ 0 {*}[dict values $physical]] physical cells of [dict size $physical] kinds"
}

# List the pins in order along each edge, with a summary of each bus
if {$mode eq "func"} {
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set edge inside
        if {[$box yMin] <= [$die yMin]} {
          set edge south
        } elseif {[$box yMax] >= [$die yMax]} {
          set edge north
        } elseif {[$box xMin] <= [$die xMin]} {
          set edge west
        } elseif {[$box xMax] >= [$die xMax]} {
          set edge east
        }
        set along [expr {$edge in {south north} ? $x : $y}]
        lappend rows [list [$bterm getName] [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] $edge $along $x $y]
        break
      }
      break
    }
  }
  set units [$block getDbUnitsPerMicron]
  set file [open $folder/${level}_pins.csv w]
  puts $file "pin,direction,layer,edge,x_um,y_um"
  set groups {}
  foreach row [lsort -index 4 -integer [lsort -index 3 $rows]] {
    lassign $row name direction layer edge along x y
    puts $file [format "%s,%s,%s,%s,%.3f,%.3f" $name $direction $layer $edge [expr {double($x) / $units}] [expr {double($y) / $units}]]
    set group "$edge [regsub {\[.*$} $name {}] $layer"
    if {![dict exists $groups $group]} {
      dict set groups $group [list 0 $along $along]
    }
    lassign [dict get $groups $group] count first last
    dict set groups $group [list [expr {$count + 1}] [expr {min($first, $along)}] [expr {max($last, $along)}]]
  }
  close $file
  foreach {group figures} $groups {
    lassign $figures count first last
    puts [format "$level pins: %-40s %4d from %9.3f to %9.3f um" $group $count [expr {double($first) / $units}] [expr {double($last) / $units}]]
  }
}

# Write the constraints of this mode as the timer reads them, on the routed tree and its extracted
# wires at both corners, so that the late port budgets count from the register nearest the mean
# clock arrival at SS, the early ones from the register nearest it at FF, and none from the ideal
# edge at the clock pin
set ::clock_tree_built 1
read_spef $::env(RESULTS_DIR)/6_final.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc $folder/${level}_$mode.sdc

# Take the library off each driving cell. With both corners loaded, write_sdc names the slow
# library, which a session at the fast corner cannot find, and the cell alone is found at either.
set file [open $folder/${level}_$mode.sdc]
set constraints [regsub -all -line {^set_driving_cell -library \S+ } [read $file] {set_driving_cell }]
close $file
set file [open $folder/${level}_$mode.sdc w]
puts -nonewline $file $constraints
close $file

# Check that every port delay counts from a register
set delays [lsearch -all -inline -regexp [split $constraints "\n"] {^set_(input|output)_delay }]
set ideal [lsearch -all -not -regexp $delays {-reference_pin }]
if {![llength $delays] || [llength $ideal]} {
  puts "$level: FAIL: [llength $ideal] of [llength $delays] port delays in ${level}_$mode.sdc count from the clock pin"
  exit 1
}
# Name the registers that the late and the early budgets count from
foreach side {max min} {
  set first [lsearch -inline -regexp $delays "\\-$side "]
  if {![regexp {\-reference_pin \[get_pins \{?(.+?)\}?\] } $first -> reference($side)]} {
    puts "$level: FAIL: no -$side port delay with a reference pin in ${level}_$mode.sdc"
    exit 1
  }
}
puts "$level: wrote ${level}_$mode.sdc from $::env(SDC_FILE), [llength $delays] port delays, the late ones from $reference(max) and the early ones from $reference(min)"
