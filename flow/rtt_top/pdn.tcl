# rtt_top power grid

source $::env(FLOW_DIR)/setup.tcl
load_stage 2_1_floorplan

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the middle of each partition row's supply pins
set block [ord::get_db_block]
set middles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rtt_partition"} continue
  set pins [[$inst findITerm VDD] getBBox]
  set middle [expr {([microns [$pins yMin]] + [microns [$pins yMax]]) / 2}]
  if {[lsearch -real $middles $middle] < 0} {
    lappend middles $middle
  }
}
set core_y [microns [[$block getCoreArea] yMin]]

# Keep the M6 straps clear of the extra straps across those middles, moving them as little as
# possible from a quarter pitch
lassign $::env(PDN_M6) width spacing pitch
lassign $::env(PDN_PARTITION_MIDDLE) middle_width middle_spacing
set needed [expr {$width + $spacing / 2 + 1.5 * $middle_width + $middle_spacing + $middle_spacing}]
set nominal [expr {$pitch / 4}]
for {set step 0} {$step < 1000} {incr step} {
  set m6_offset [expr {$nominal + ($step % 2 ? -1 : 1) * ($step + 1) / 2 * 0.012}]
  set centre [expr {$core_y + $m6_offset + ($width + $spacing) / 2}]
  set clearance $pitch
  foreach middle $middles {
    set distance [expr {fmod($middle - $centre + 100 * $pitch, $pitch)}]
    set clearance [expr {min($clearance, $distance, $pitch - $distance)}]
  }
  if {$clearance >= $needed} break
}
puts [format "M6 straps at offset %.3f um, %.3f um from the partitions' middles" $m6_offset $clearance]

# Rails on M1 and M2 and straps on M5 where cells stand, then M6 to M9 over everything; M8 and M9 take the chip feed
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6 M7 M8 M9} {
  lassign $::env(PDN_$layer) width spacing pitch offset
  if {$layer eq "M6"} {
    set offset $m6_offset
  } elseif {$offset eq ""} {
    set offset [expr {$pitch / 4}]
  }
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset -extend_to_core_ring
}

# Cross the middle of each row's supply pins with VSS, VDD and VSS straps on M6. Sign-off draws a
# partition's current at the middle of each supply pin, so each pin needs a via to the top there.
set width $middle_width
set pair [expr {$middle_width + $middle_spacing}]
foreach middle $middles {
  set offset [expr {$middle - $core_y}]
  add_pdn_stripe -grid core -layer M6 -width $width -pitch [expr {4 * $pair}] -offset $offset \
    -number_of_straps 1 -nets VDD -extend_to_core_ring
  add_pdn_stripe -grid core -layer M6 -width $width -pitch [expr {2 * $pair}] -offset [expr {$offset - $pair}] \
    -number_of_straps 2 -nets VSS -extend_to_core_ring
  puts [format "M6 straps across the partitions' supply pins at %.3f um" $middle]
}

# Join M5 and M6 with square cuts at the closest pitch the rules allow, in place of the two long
# bars of the wide-strap rule, because sign-off takes every cut at the same resistance whatever its length
set cut_pitch $::env(PDN_M5_M6_CUT_PITCH)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch $cut_pitch -dont_use_vias {.*widePWR.*}

# Space the vias between the upper straps as the rule deck wants
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078} -dont_use_vias {.*widePWR.*}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the partitions' M5 supply pins from the M6 straps over them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [list rtt_partition] -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M5 M6} -cut_pitch $cut_pitch -dont_use_vias {.*widePWR.*}

# Reach the flow-table macros' M4 supply bars from the M5 straps that cross them
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells [list fakeregfile_128x64] -halo {0 0 0 0}
add_pdn_connect -grid regfiles -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_2_pdn
