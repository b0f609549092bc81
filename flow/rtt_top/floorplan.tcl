# rtt_top floorplan

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_LIB)/pins.tcl
read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)
read_timing
set block [ord::get_db_block]

# Find the partitions and the flow-table macros
set partitions {}
set regfiles {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    rtt_partition { lappend partitions [list [$inst getName] $inst] }
    fakeregfile_128x64 { lappend regfiles [list [$inst getName] $inst] }
  }
}
set partitions [lmap entry [lsort -dictionary -index 0 $partitions] { lindex $entry 1 }]
set regfiles [lmap entry [lsort -dictionary -index 0 $regfiles] { lindex $entry 1 }]
if {[llength $partitions] != 4 || [llength $regfiles] % 8} {
  error "expected 4 partitions and banks of 8 flow-table macros, found [llength $partitions] and [llength $regfiles]"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set regfile_master [[lindex $regfiles 0] getMaster]
set regfile_width [microns [$regfile_master getWidth]]
set regfile_height [microns [$regfile_master getHeight]]

# Size the die from the partition: a 2 x 2 cluster over the south band, and an east strip that
# makes the outline 3:2 but never narrower than the banks and the estimator need, nor so wide
# that the die passes its area goal
set channel $::env(CLUSTER_CHANNEL)
set cluster_width [expr {2 * $partition_width + $channel}]
set cluster_height [expr {2 * $partition_height + $channel}]
set margin $::env(CORE_MARGIN)

# Keep both sides a whole number of rows (0.27 um) and sites (0.054 um)
set core_height [snap_up [expr {$::env(SOUTH_BAND) + $cluster_height}] 1.08]
set die_height [expr {$core_height + 2 * $margin}]
set strip [expr {max($::env(EAST_STRIP_MIN), $::env(DIE_ASPECT) * $die_height - 2 * $margin - $cluster_width)}]
set core_width [snap_up [expr {$cluster_width + $strip}] 1.08]

# Read the die area goal from the level's limits
set limits [open signoff/$::env(DESIGN_NAME).limits.toml]
if {![regexp {figure = "die_area_um2"\s+max = ([0-9.]+)} [read $limits] -> area_goal]} {
  error "no die area goal in signoff/$::env(DESIGN_NAME).limits.toml"
}
close $limits
set widest [expr {floor(($area_goal / $die_height - 2 * $margin) / 1.08 + 1e-9) * 1.08}]
if {$core_width > $widest} {
  set core_width $widest
}
if {$core_width - $cluster_width < $::env(EAST_STRIP_MIN)} {
  error "a die of at most $area_goal um2 leaves the east strip [format %.2f [expr {$core_width - $cluster_width}]] um"
}
set die_width [expr {$core_width + 2 * $margin}]
puts "partition $partition_width x $partition_height um, cluster $cluster_width x $cluster_height um, strip [format %.2f [expr {$core_width - $cluster_width}]] um"
puts "die $die_width x $die_height um, aspect [format %.3f [expr {$die_width / $die_height}]]"

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place the cluster flush with the west and north core edges, pin corners meeting at its centre
set west $margin
set south [expr {$margin + $core_height - $cluster_height}]
set east_column [expr {$west + $partition_width + $channel}]
set north_row [expr {$south + $partition_height + $channel}]
set places [list \
  [list $west $south R0] \
  [list $east_column $south MY] \
  [list $west $north_row MX] \
  [list $east_column $north_row R180]]
foreach partition $partitions place $places {
  lassign $place x y orientation
  place_macro -macro_name [$partition getName] -location [list $x $y] -orientation $orientation
  $partition setPlacementStatus FIRM
}
set centre_x [expr {$west + $partition_width + $channel / 2.0}]
set centre_y [expr {$south + $partition_height + $channel / 2.0}]
puts "cluster centre at ($centre_x, $centre_y)"

# Stack the estimator banks against the east edge from the foot of the strip, so that the export
# hop from each bank down to its sample pins stays short. Each bank is two 2 x 2 groups of facing
# columns.
set halo $::env(MACRO_HALO)
set pin_channel $::env(PIN_CHANNEL)
set banks [expr {[llength $regfiles] / 8}]

# Find the M5 tracks and the offset of the pins from the pin edge
set tech [ord::get_db_tech]
set m5_tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]
set m5_origin [lindex $m5_tracks 0]
set m5_pitch [expr {[lindex $m5_tracks 1] - $m5_origin}]
set pin_box [[$regfile_master findMTerm rclk] getBBox]
set pin_offset [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set regfile_dbu [$regfile_master getWidth]

# Move a column west until its pins lie halfway between two M5 tracks. A pin on a track takes
# its via on the pin itself, next to the ends of the macro's M4 supply bars, which the router
# cannot clear.
proc pin_column_x {x orientation} {
  set x [expr {round($x * $::dbu_per_micron)}]
  set pin [expr {$orientation in {R0 MX} ? $x + $::pin_offset : $x + $::regfile_dbu - $::pin_offset}]
  set phase [expr {($pin - $::m5_origin - $::m5_pitch / 2) % $::m5_pitch}]
  expr {double($x - $phase) / $::dbu_per_micron}
}
set dbu_per_micron [$block getDbUnitsPerMicron]

# Lay the columns out from the east edge: a group's columns face across the pin channel, and
# the groups stand back to back at least one M5 pitch apart, since the few nanometres that the
# half-track rule leaves otherwise break the spacing of the macros' obstructions
set column_orientations {{R180 MY} {MX R0}}
set column_x {}
set east [expr {$margin + $core_width}]
foreach column {3 2 1 0} {
  set pins_west [expr {$column % 2}]
  set x [pin_column_x [expr {$east - $regfile_width}] [lindex $column_orientations $pins_west 0]]
  if {!$pins_west && abs($east - $regfile_width - $x) > 1e-6} {
    error "pin channel of [format %.3f $pin_channel] um puts the pins of column $column on an M5 track"
  }
  set column_x [linsert $column_x 0 $x]
  set east [expr {$x - ($pins_west ? $pin_channel : double($m5_pitch) / $dbu_per_micron)}]
}
puts "flow-table columns at x [join [lmap x $column_x { format %.3f $x }] {, }]"

# Six M4 tracks between the macros of a column. The lower one, turned upside down, moves by up to
# half a track to bring its pins onto the tracks, and a gap of one track then broke the spacing
# between the two macros' edge shapes.
set stack_gap 0.288
set bank_height [expr {2 * $regfile_height + $stack_gap}]
set strip_bottom [expr {$margin + $::env(STRIP_SOUTH_GAP)}]
set gap $::env(BANK_GAP)
if {$strip_bottom + $banks * ($bank_height + $gap) > $margin + $core_height} {
  error "the estimator banks do not fit in the strip"
}
foreach regfile $regfiles {
  set index [lsearch $regfiles $regfile]
  set bank [expr {$index / 8}]
  set group [expr {($index % 8) / 4}]
  set column [expr {($index % 4) / 2}]
  set row [expr {$index % 2}]
  set x [lindex $column_x [expr {2 * $group + $column}]]
  set y [snap_up [expr {$strip_bottom + $bank * ($bank_height + $gap)}] 0.048]
  set y [expr {$y + $row * ($regfile_height + $stack_gap)}]
  # Turn the lower macro of each column upside down, so that its clock pins end next to the rows
  set orientation [lindex $column_orientations $column $row]
  place_macro -macro_name [$regfile getName] -location [list $x $y] -orientation $orientation
  $regfile setPlacementStatus FIRM
}

# Cut rows around the macros and place taps. The row pieces left in the pin channels are
# too short to keep, while those of the centre channel stay.
tapcell -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -distance $::env(TAP_DISTANCE) \
  -halo_width_x $halo -halo_width_y $halo \
  -row_min_width $::env(TAP_ROW_MIN)

# Place the pins along the south edge: parser fields up to the centre channel, clock and reset
# below it, then the register port and scan under the register block at the east end of the
# horizontal channel, and the samples last, under the estimator banks that send them
set parser {}
foreach field {valid src_addr dst_addr src_port dst_port seq ack flags payload_len timestamp} {
  lappend parser {*}[bus_bits parser_$field]
}
set middle {}
foreach bus {reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata scan_en scan_in scan_out} {
  lappend middle {*}[bus_bits $bus]
}
set samples {}
foreach bus {sample_valid sample_data} {
  lappend samples {*}[bus_bits $bus]
}
set layer $::env(PIN_LAYER_SOUTH)
set core_east [expr {$margin + $core_width - 1}]
set samples_west [expr {$core_east - [llength $samples] * $::env(SAMPLE_PIN_PITCH)}]
set middle_west [expr {$samples_west - [llength $middle] * $::env(SAMPLE_PIN_PITCH)}]
place_pin_row $parser south $layer [expr {$margin + 1}] [expr {$centre_x - 1}]
place_pin_row [list clk rst_n] south $layer [expr {$centre_x - 1}] [expr {$centre_x + 1}]
place_pin_row $middle south $layer $middle_west $samples_west
place_pin_row $samples south $layer $samples_west $core_east

save_stage 2_1_floorplan
report_stage 2_1_floorplan
