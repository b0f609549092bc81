# rtt_partition power grid

source $::env(FLOW_DIR)/setup.tcl
load_stage 2_1_floorplan

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 which are also the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_STRAP_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer $::env(PDN_STRAP_LAYER) -width $::env(PDN_STRAP_WIDTH) \
  -spacing $::env(PDN_STRAP_SPACING) -pitch $::env(PDN_STRAP_PITCH) -offset 0.3 -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $::env(PDN_STRAP_LAYER)]

# Reach the macros' M4 supply bars from the straps that cross them
define_pdn_grid -name rams -voltage_domains CORE -macro -cells [list fakeram_256x64] -halo {0 0 0 0}
add_pdn_connect -grid rams -layers [list M4 $::env(PDN_STRAP_LAYER)]

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_2_pdn
