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
# makes the outline 3:2 but never narrower than the banks and the estimator need
set channel $::env(CLUSTER_CHANNEL)
set cluster_width [expr {2 * $partition_width + $channel}]
set cluster_height [expr {2 * $partition_height + $channel}]
set margin $::env(CORE_MARGIN)

# Keep both sides a whole number of rows (0.27 um) and sites (0.054 um)
set core_height [snap_up [expr {$::env(SOUTH_BAND) + $cluster_height}] 1.08]
set die_height [expr {$core_height + 2 * $margin}]
set strip [expr {max($::env(EAST_STRIP_MIN), $::env(DIE_ASPECT) * $die_height - 2 * $margin - $cluster_width)}]
set core_width [snap_up [expr {$cluster_width + $strip}] 1.08]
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
set group_width [expr {2 * $regfile_width + $pin_channel}]
set bank_width [expr {2 * $group_width}]
# Six M4 tracks between the macros of a column. The lower one, turned upside down, moves by up to
# half a track to bring its pins onto the tracks, and a gap of one track then broke the spacing
# between the two macros' edge shapes.
set stack_gap 0.288
set bank_height [expr {2 * $regfile_height + $stack_gap}]
set bank_x [expr {$margin + $core_width - $bank_width}]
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
  set x [expr {$bank_x + $group * $group_width + $column * ($regfile_width + $pin_channel)}]
  set y [snap_up [expr {$strip_bottom + $bank * ($bank_height + $gap)}] 0.048]
  set y [expr {$y + $row * ($regfile_height + $stack_gap)}]
  # Turn the lower macro of each column upside down, so that its clock pins end next to the rows
  set orientation [expr {$column ? ($row ? "R0" : "MX") : ($row ? "MY" : "R180")}]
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
# below it, then the register port and scan, and the samples last, under the estimator banks
# that send them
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
place_pin_row $parser south $layer [expr {$margin + 1}] [expr {$centre_x - 1}]
place_pin_row [list clk rst_n] south $layer [expr {$centre_x - 1}] [expr {$centre_x + 1}]
place_pin_row $middle south $layer [expr {$centre_x + 1}] $samples_west
place_pin_row $samples south $layer $samples_west $core_east

save_stage 2_1_floorplan
report_stage 2_1_floorplan
