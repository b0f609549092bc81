# rtt_partition floorplan

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_LIB)/pins.tcl
read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)
read_timing
set block [ord::get_db_block]

# Measure the netlist
set cell_area 0.0
set rams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend rams [list [$inst getName] $inst]
  } else {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set rams [lmap ram [lsort -dictionary -index 0 $rams] { lindex $ram 1 }]
if {[llength $rams] % 4} {
  error "[llength $rams] table macros do not form 2 x 2 groups"
}
set ram_master [[lindex $rams 0] getMaster]
set ram_width [microns [$ram_master getWidth]]
set ram_height [microns [$ram_master getHeight]]

# Size the groups: each a facing pair of two-macro columns
set channel $::env(PIN_CHANNEL)
set halo $::env(MACRO_HALO)
set street $::env(BAND_STREET)
set tap_gap $::env(TAP_GAP)
set groups [expr {[llength $rams] / 4}]
set group_width [expr {2 * $ram_width + $channel}]
# Six M4 tracks between the macros of a column. The lower one, turned upside down, moves by up to
# half a track to bring its pins onto the tracks, and a gap of one track then broke the spacing
# between the two macros' edge shapes.
set stack_gap 0.288
set band_height [expr {2 * $ram_height + $stack_gap}]
set band_pitch [expr {$band_height + $street}]

# Fill a south band with as many groups as leave the tap gap to the east pin edge, since tap
# insertion drops shorter rows, and start another band above it only for the rest. A group in an
# upper band closes the north end of the channel below it, and both channels then reach the logic
# only through the street and the north strip, so the fewer such groups the better.
set target [expr {$::env(CORE_UTILIZATION) / 100.0}]
for {set bands 1} {$bands <= $groups} {incr bands} {
  set keepout_area [expr {($groups * $group_width + $bands * $halo) * ($band_height + 2 * $halo)}]
  set side [expr {sqrt(($cell_area + $keepout_area) / $target)}]
  if {[info exists ::env(CORE_SIDE)]} {
    set side $::env(CORE_SIDE)
  }
  set per_band [expr {min($groups, int(floor(($side - $halo - $tap_gap) / $group_width)))}]
  set height [expr {$::env(BAND_OFFSET) + $bands * $band_height + ($bands - 1) * $street + $halo + $tap_gap}]
  if {$per_band * $bands >= $groups && $height <= $side} break
  puts "$bands band(s) of at most $per_band group(s) in a core of [format %.2f $side] um do not hold $groups groups"
}
if {$bands > $groups} {
  error "$groups groups fit no near-square core at $::env(CORE_UTILIZATION)%"
}

# Keep the side a whole number of rows (0.27 um) and sites (0.054 um)
set side [snap_up $side 1.08]
set margin $::env(CORE_MARGIN)
set die [expr {$side + 2 * $margin}]
puts "cells [format %.1f $cell_area] um2, $groups group(s) in $bands band(s) of up to $per_band, street [format %.2f $street] um, core [format %.2f $side] um square"
puts "starting utilization [format %.1f [expr {100 * ($cell_area + $keepout_area) / ($side * $side)}]]%"

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die $die] \
  -core_area [list $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Fill the bands from the south-west corner, away from the pins, with pin edges facing across each
# channel. A street between bands takes the channel ends of the bands on both sides of it, so each
# channel stays open at both ends. The bands start on the M4 pitch so that the macros' M4 pins lie
# on tracks.
set x0 $margin
set y0 [snap_up [expr {$margin + $::env(BAND_OFFSET)}] 0.048]
foreach ram $rams {
  set index [lsearch $rams $ram]
  set group [expr {$index / 4}]
  set band [expr {$group / $per_band}]
  set slot [expr {$group % $per_band}]
  set column [expr {($index % 4) / 2}]
  set row [expr {$index % 2}]
  set x [expr {$x0 + $slot * $group_width + $column * ($ram_width + $channel)}]
  set y [expr {$y0 + $band * $band_pitch + $row * ($ram_height + $stack_gap)}]
  # Turn the lower macro of each column upside down, so that every clock pin, which lies at the
  # top of a macro's pin edge, ends next to the rows at a column end
  set orientation [expr {$column ? ($row ? "R0" : "MX") : ($row ? "MY" : "R180")}]
  place_macro -macro_name [$ram getName] -location [list $x $y] -orientation $orientation
  $ram setPlacementStatus FIRM
}

# Cut rows around the bands and drop the pieces in the pin channels, then place taps
tapcell -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -distance $::env(TAP_DISTANCE) \
  -halo_width_x $halo -halo_width_y $halo \
  -row_min_width $::env(TAP_GAP)

# Place the pins. At the top every partition's north edge faces the horizontal centre channel,
# which leads east to the estimator strip, and its east edge faces the vertical channel.
# Shard traffic, samples and the register bus go north, with the last two at the pin corner;
# the lane ports, clock, reset and scan go east, starting at the corner.
set north {}
foreach bus {shard_in_valid shard_in_record shard_out_valid shard_out_sample csr_req csr_write csr_addr csr_wdata csr_ack csr_rdata} {
  lappend north {*}[bus_bits $bus]
}
set east {}
foreach bus {clk rst_n lane_in_valid lane_in_record lane_out_valid lane_out_record scan_en scan_in scan_out} {
  lappend east {*}[bus_bits $bus]
}
set top [expr {$margin + $side}]
place_pin_row $north north $::env(PIN_LAYER_NORTH) $margin $top
place_pin_row $east east $::env(PIN_LAYER_EAST) $top $margin

save_stage 2_1_floorplan
report_stage 2_1_floorplan
