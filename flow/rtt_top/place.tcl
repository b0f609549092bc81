# rtt_top placement

source $::env(FLOW_DIR)/setup.tcl
load_stage 2_3_scan
set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Fence the register block at the east end of the horizontal channel, beside the stations of
# the register bus and above its port pins, so that its registers stand on a few clock leaves
set block [ord::get_db_block]
set cluster [cluster_edges [partition_boxes]]
set cluster_east [dbu [dict get $cluster east]]
set cluster_south [dbu [dict get $cluster south]]
set cluster_north [dbu [dict get $cluster north]]
set channel [expr {round($::env(CLUSTER_CHANNEL) * [$block getDbUnitsPerMicron])}]
set register_cells {}
set register_area 0
foreach inst [$block getInsts] {
  if {[string match u_regs.* [$inst getName]]} {
    lappend register_cells $inst
    set master [$inst getMaster]
    set register_area [expr {$register_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set side [expr {round(sqrt($register_area / $::env(REGISTER_FENCE_DENSITY)))}]
set fence_west [expr {$cluster_east + 2 * $channel}]
set fence_south [expr {($cluster_south + $cluster_north - $side) / 2}]
set region [odb::dbRegion_create $block register_block]
odb::dbBox_create $region $fence_west $fence_south [expr {$fence_west + $side}] [expr {$fence_south + $side}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region register_block]
foreach inst $register_cells {
  $group addInst $inst
}
puts "fenced [llength $register_cells] register block cells in [format %.1f [microns $side]] um square at ([microns $fence_west], [microns $fence_south])"

# Keep cells off the crossing of the channels, where every bus of the cluster crosses or turns and
# the router needs all its tracks: over the rows that run through the crossing, and the width of
# the vertical channel and a margin on each side. The rows of the vertical channel, which end at
# the crossing with their end caps, stay open.
if {[info exists ::env(CENTRE_KEEPOUT)]} {
  set margin [dbu $::env(CENTRE_KEEPOUT)]
  set west [expr {[dbu [dict get $cluster centre_x]] - [dbu $::env(CLUSTER_CHANNEL)] / 2 - $margin}]
  set east [expr {[dbu [dict get $cluster centre_x]] + [dbu $::env(CLUSTER_CHANNEL)] / 2 + $margin}]
  set south {}
  set north {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $west || [$box xMax] < $east} continue
    if {[$box yMin] < $cluster_south || [$box yMax] > $cluster_north} continue
    if {$south eq "" || [$box yMin] < $south} { set south [$box yMin] }
    if {$north eq "" || [$box yMax] > $north} { set north [$box yMax] }
  }
  if {$south eq ""} {
    error "no row runs through the channel crossing"
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    if {[$box xMax] > $west && [$box xMin] < $east && [$box yMax] > $south && [$box yMin] < $north} {
      error "[$inst getName] stands in the channel crossing"
    }
  }
  odb::dbBlockage_create $block $west $south $east $north
  puts [format "kept cells out of x %.3f to %.3f, y %.3f to %.3f um" [microns $west] [microns $east] [microns $south] [microns $north]]
}

# Place for wire length first; scan chains are stitched from this placement
global_placement -density $::env(PLACE_DENSITY)
save_stage 3_1_place_gp

# Place the stations and port registers by design and hold them, because the placer bunches a
# pipeline of stations along its shortest wire
source $::env(FLOW_DIR)/stations.tcl

# Stitch the scan chains once the stations stand, because most flops of the top are stations and
# the station placement reads what each flop drives
source $::env(FLOW_LIB)/scan.tcl
stitch_scan_chains 8 $::env(RESULTS_DIR)/3_scan_chains.txt
route_long_nets

# Place again for timing
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)
route_long_nets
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

# Split the scan enable nets that drive more than 64 pins, the scan check's limit, in two by
# place, since repair gives a buffer up to about 70 flops of a dense station array. This is done
# last, because a fanout limit for repair, or a split before the timing repairs, threw the hold
# repair on global routes far off.
set scan_enable_nets [list [[$block findBTerm scan_en] getNet]]
set split_count 0
while {[llength $scan_enable_nets]} {
  set net [lindex $scan_enable_nets 0]
  set scan_enable_nets [lrange $scan_enable_nets 1 end]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    lappend loads [list [lindex [$inst getLocation] 0] $iterm]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      lappend scan_enable_nets [[$inst findITerm Y] getNet]
    }
  }
  if {[llength $loads] <= 64} continue
  set moved [lrange [lsort -integer -index 0 $loads] [expr {[llength $loads] / 2}] end]
  # The net must not share the buffer's name, or a parasitics reader takes its nodes for pins
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] scan_enable_split_$split_count]
  set branch [odb::dbNet_create $block scan_enable_split_net_$split_count]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  set x 0
  set y 0
  foreach load $moved {
    set iterm [lindex $load 1]
    $iterm disconnect
    $iterm connect $branch
    lassign [[$iterm getInst] getLocation] load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  $buffer setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
  $buffer setPlacementStatus PLACED
  incr split_count
}
puts "split $split_count scan enable nets"
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
