# Static IR estimate

source $::env(FLOW_LIB)/stage.tcl
read_libraries
set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "2_2_pdn"}]
read_def $::env(RESULTS_DIR)/$stage.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Set the sheet (ohm a square) and cut (ohm) resistances that sign-off reads from the kit's
# extraction rules. The technology LEF has none, and the platform none for M8 and M9.
set ohms {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}

# Load the partitions with their own run's power, every SRAM with 2.5 mW, and the top's own
# cells with a total spread by area
set partition_mw [expr {[info exists ::env(IR_PARTITION_MW)] ? $::env(IR_PARTITION_MW) : 82.9}]
set cells_mw [expr {[info exists ::env(IR_CELLS_MW)] ? $::env(IR_CELLS_MW) : 39.6}]
set cell_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [$master getType]
  if {$kind eq "CORE" && ![string match FILLER* [$master getName]] && ![string match TAPCELL* [$master getName]]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
set partitions 0
set macros 0
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    rtt_partition {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$partition_mw * 1e-3}]
      incr partitions
    }
    fakeregfile_128x64 {
      set_pdnsim_inst_power -inst [$inst getName] -power 2.5e-3
      incr macros
    }
  }
}
foreach inst $cells {
  set master [$inst getMaster]
  set share [expr {[$master getWidth] * [$master getHeight] / $cell_area}]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$cells_mw * 1e-3 * $share}]
}
puts "loaded $partitions partitions at $partition_mw mW, $macros SRAMs at 2.5 mW, [llength $cells] cells at $cells_mw mW"

# Feed each net at the bump points of the sign-off configuration, as 1.6 um squares on M9
set toml [expr {[info exists ::env(IR_SOURCES)] ? $::env(IR_SOURCES) : "signoff/rtt_top.power.toml"}]
set points {VDD {} VSS {}}
set net ""
set file [open $toml]
while {[gets $file line] >= 0} {
  if {[regexp {^sources\.(\w+) = } $line -> net]} continue
  if {[regexp {\["M9", ([0-9.]+), ([0-9.]+)\]} $line -> x y]} {
    dict lappend points $net [list $x $y]
  }
}
close $file

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
set output [expr {[info exists ::env(IR_OUTPUT)] ? $::env(IR_OUTPUT) : "$::env(RESULTS_DIR)/ir_estimate"}]
file mkdir $output
set nets [expr {[info exists ::env(IR_NETS)] ? $::env(IR_NETS) : "VDD VSS"}]

foreach net $nets {
  set volts [expr {$net eq "VDD" ? 0.7 : 0.0}]
  set file [open $output/$net.vsrc w]
  foreach point [dict get $points $net] {
    puts $file "[lindex $point 0], [lindex $point 1], 1.6, $volts"
  }
  close $file
  puts "$net: [llength [dict get $points $net]] source points"

  # Solve, then give the worst drop inside the partitions and elsewhere
  analyze_power_grid -net $net -vsrc $output/$net.vsrc -voltage_file $output/$net.voltage.csv
  set worst {partition 0.0 top 0.0}
  set where {partition {} top {}}
  set file [open $output/$net.voltage.csv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst - layer x y voltage
    set drop [expr {abs($voltage - $volts)}]
    set group [expr {[string match u_partition_* $inst] ? "partition" : "top"}]
    if {$drop > [dict get $worst $group]} {
      dict set worst $group $drop
      dict set where $group "$inst ($x, $y)"
    }
  }
  close $file
  foreach group {partition top} {
    set drop [dict get $worst $group]
    puts [format "%s %-9s worst drop %.2f mV (%.2f%%) at %s" $net $group [expr {$drop * 1e3}] [expr {$drop / 0.7 * 100}] [dict get $where $group]]
  }
}
