# rtt_partition placement

source $::env(FLOW_DIR)/setup.tcl
load_stage 2_3_scan
set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Place for wire length first; scan chains are stitched from this placement
global_placement -density $::env(PLACE_DENSITY)
save_stage 3_1_place_gp

# Stitch the scan chains by this placement
source $::env(FLOW_LIB)/scan.tcl
stitch_scan_chains 8 $::env(RESULTS_DIR)/3_scan_chains.txt

# Hold each output register at its pin. The partition's own budget lets the placer pull them far
# inside, and every micron of that is paid again by the top's hop from the pin to its station.
proc driving_flop {net} {
  for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    if {[string match SDF* [[$driver getMaster] getName]]} {
      return $driver
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      return {}
    }
    set net [lindex $inputs 0]
  }
  return {}
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set held {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]]} continue
  set flop [driving_flop [$bterm getNet]]
  if {$flop eq ""} continue
  set pin [$bterm getBBox]
  set master [$flop getMaster]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  place_inst -name [$flop getName] -location [list [microns $x] [microns $y]]
  lappend held $flop
}
detailed_placement
foreach flop $held {
  $flop setPlacementStatus FIRM
}
puts "held [llength $held] output registers at their pins"

# Place again for timing
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)
estimate_parasitics -placement
report_stage 3_2_place_gp_timing

# Put a buffer on every port, so that no port pin meets logic directly, then repair limits,
# including the scan enable that case analysis holds in functional mode
buffer_ports
repair_design -case_ports
detailed_placement

# Repair setup in two passes; hold waits for the clock tree. The first pass starts from the large
# miss of unrepaired long wires, takes the target as out of reach and stops early.
foreach pass {1 2} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  detailed_placement
}
improve_placement
check_placement -verbose

# Map the mix lines in LVT last, because the hash's one line per cycle needs it at SS and repair
# picks thresholds freely
map_lvt $::env(LVT_INSTANCES)

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
