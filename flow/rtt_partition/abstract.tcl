# rtt_partition abstract and timing views

source $::env(FLOW_DIR)/setup.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Time the views from a copy of the constraints without set_driving_cell. A view timed behind
# the slow buffer of the constraints left the top about 25 ps optimistic at the partition pins.
set name $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set source [open $::env(SDC_FILE)]
set lines [split [read $source] \n]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
set view_sdc $::env(RESULTS_DIR)/${name}_view_$corner.sdc
set copy [open $view_sdc w]
puts $copy [join $kept \n]
close $copy
puts "dropped [expr {[llength $lines] - [llength $kept]}] set_driving_cell line(s) for the $corner view"
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$name.lef
}
write_timing_model -library_name ${name}_$corner $::env(RESULTS_DIR)/${name}_$corner.lib

# Find the port registers: those that a data input reaches or that drive a data output. The
# clock, the scan enable and the scan chain ports are left out, since scan shifts at 100 MHz.
source tools/pnr_queries.tcl
set data_inputs {}
foreach port [all_inputs] {
  set port_name [get_name $port]
  if {$port_name in {clk scan_en} || [string match scan_in* $port_name]} continue
  lappend data_inputs $port
}
set data_outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_name $port]]} {
    lappend data_outputs $port
  }
}
set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}
set port_clock_pins {}
foreach cell [port_path_cells $data_inputs $data_outputs] {
  set cell_name [get_full_name $cell]
  if {[dict exists $clock_pins $cell_name]} {
    dict set port_clock_pins $cell_name [dict get $clock_pins $cell_name]
  }
}

# Measure their clock arrival, midway between the early and late derated times
set arrivals {}
dict for {cell_name pin} $port_clock_pins {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]: $text"
  }
  lappend arrivals [expr {($early + $late) / 2}]
}
if {[llength $arrivals] < 100} {
  error "found only [llength $arrivals] port registers"
}
set arrivals [lsort -real $arrivals]
set earliest [lindex $arrivals 0]
set latest [lindex $arrivals end]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "port registers at %s: %d, clock arrival from %.1f to %.1f ps, mean %.1f ps" \
  $corner [llength $arrivals] $earliest $latest $mean]

# Write both means for the top's tree: that of the port registers and that of every register
set all_arrivals {}
dict for {cell_name pin} $clock_pins {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    lappend all_arrivals [expr {($early + $late) / 2}]
  }
}
if {[llength $all_arrivals] < [dict size $clock_pins] / 2} {
  error "found a rising clock arrival at only [llength $all_arrivals] of [dict size $clock_pins] registers"
}
set all_mean [expr {[tcl::mathop::+ {*}$all_arrivals] / [llength $all_arrivals]}]
puts [format "registers at %s: %d, mean clock arrival %.1f ps" $corner [llength $all_arrivals] $all_mean]
set sink [open $::env(RESULTS_DIR)/${name}_${corner}_clock.txt w]
puts $sink [format "port_registers %.2f" $mean]
puts $sink [format "registers %.2f" $all_mean]
close $sink

# Publish that arrival as the clock pin's insertion delay. The timing model gives the tree's
# shortest and longest paths to any sink, and the top's tree balances its own registers to the
# longest, which put them some 85 ps after the partition's port registers. Each table keeps its
# slope over the input slew, and starts from the port registers' arrival on an ideal edge.
set lib_file $::env(RESULTS_DIR)/${name}_$corner.lib
set source [open $lib_file]
set lines [split [read $source] \n]
close $source
set target(min_clock_tree_path) $earliest
set target(max_clock_tree_path) $latest
set table ""
set shifted {}
foreach line $lines {
  if {[regexp {timing_type : (min_clock_tree_path|max_clock_tree_path);} $line -> type]} {
    set table $type
    set offset ""
    set tables_left 2
  } elseif {$table ne "" && [regexp {^(\s*values\(")([-0-9.,]+)("\);)$} $line -> head numbers tail]} {
    set numbers [split $numbers ,]
    if {$offset eq ""} {
      set offset [expr {$target($table) - [lindex $numbers 0]}]
    }
    set line $head[join [lmap number $numbers { format %.2f [expr {$number + $offset}] }] ,]$tail
    dict incr shifted $table
    if {[incr tables_left -1] == 0} {
      set table ""
    }
  }
  lappend kept_lines $line
}
if {[dict size $shifted] != 2 || [dict get $shifted min_clock_tree_path] != 2 || [dict get $shifted max_clock_tree_path] != 2} {
  error "expected rise and fall tables of both clock tree paths in $lib_file, found $shifted"
}
set sink [open $lib_file w]
puts -nonewline $sink [join $kept_lines \n]
close $sink
puts "wrote the $corner view of $name"
