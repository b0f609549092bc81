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

# Take the macro grid's V4 cuts off each SRAM's pin column. The macro's M4 signal pins fill the
# first 24 nm of its pin edge and its M4 supply bars start 48 nm in, so a strap that crosses the
# edge fits a single cut into the bar's end. That cut's M4 pad reaches 23 nm each way, which left
# 33 nm to the pin's access wire on the adjacent track where the kit's deck wants 40 nm (M4.S.2,
# horizontal M4 spacing). The bar keeps its cut arrays under the straps further in.
set m4_spacing 0.040
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]
set pin_columns {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} continue
  set transform [$inst getTransform]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "M4"} continue
        set rect [odb::Rect]
        $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
        $transform apply $rect
        set key [$inst getName]
        if {![dict exists $pin_columns $key]} {
          dict set pin_columns $key [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        } else {
          lassign [dict get $pin_columns $key] x1 y1 x2 y2
          dict set pin_columns $key [list [expr {min($x1, [$rect xMin])}] [expr {min($y1, [$rect yMin])}] \
            [expr {max($x2, [$rect xMax])}] [expr {max($y2, [$rect yMax])}]]
        }
      }
    }
  }
}
if {[dict size $pin_columns] == 0} {
  error "found no M4 signal pins on the macros"
}
set reach [expr {round($m4_spacing * $dbu)}]
set removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "M4"} continue
      # The cut's M4 pad, from the via's M4 shape about its centre
      lassign [$box getViaXY] x y
      foreach via_box [$via getBoxes] {
        set layer [$via_box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "M4"} {
          set pad [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
        }
      }
      lassign $pad px1 py1 px2 py2
      dict for {name column} $pin_columns {
        lassign $column cx1 cy1 cx2 cy2
        if {$px2 > $cx1 - $reach && $px1 < $cx2 + $reach && $py2 > $cy1 && $py1 < $cy2} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
puts "removed $removed macro grid V4 cut(s) within [format %.0f [expr {$m4_spacing * 1000}]] nm of an SRAM pin column"

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_2_pdn
