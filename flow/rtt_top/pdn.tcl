# rtt_top power grid

source $::env(FLOW_DIR)/setup.tcl
load_stage 2_1_floorplan

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 and straps on M5 where cells stand, then M6 to M9 over everything; M8 and M9 take the chip feed
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6 M7 M8 M9} {
  lassign $::env(PDN_$layer) width spacing pitch
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset [expr {$pitch / 4}] -extend_to_core_ring
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the vias between the upper straps as the rule deck wants
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the partitions' M5 supply pins from the M6 straps over them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [list rtt_partition] -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M5 M6}

# Reach the flow-table macros' M4 supply bars from the M5 straps that cross them
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells [list fakeregfile_128x64] -halo {0 0 0 0}
add_pdn_connect -grid regfiles -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_2_pdn
