# Flat timing across the top and its partitions

set failures 0

proc pass {text} {
  puts "pass: $text"
}

proc fail {text} {
  puts "FAIL: $text"
  incr ::failures
}

proc expect {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $text
  } else {
    fail $text
  }
}

# Print the verdict and leave
proc finish {} {
  set run "flat timing at [string toupper $::corner] in $::mode"
  if {$::failures} {
    puts "$run: $::failures check(s) failed"
    exit 1
  }
  puts "$run: all checks passed"
  exit 0
}

# Name the first few items of a list
proc listing {items} {
  if {![llength $items]} {
    return ""
  }
  set text ": [join [lrange $items 0 4] {, }]"
  if {[llength $items] > 5} {
    append text " and [expr {[llength $items] - 5}] more"
  }
  return $text
}

# Stop on a missing input before anything is timed
proc stop {text} {
  puts "FAIL: $text"
  puts "flat timing: could not run"
  exit 1
}

proc input {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
  string trim $::env($name)
}

proc existing {files what} {
  if {![llength $files]} {
    stop "no $what given"
  }
  foreach file $files {
    if {![file isfile $file]} {
      stop "missing $what $file"
    }
  }
  return $files
}

# Report a slack, which fails only when the caller judges it
proc judge {slack text} {
  set text "$text [format %.1f $slack] ps"
  if {$::report_only} {
    puts "report: $text"
  } else {
    expect {$slack >= 0} $text
  }
}

# Run a command and return what it printed. OpenSTA's own with_output_to_variable drops the
# errors of its body, so the redirection is taken here and an error passed on.
proc capture {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} result options]
  set text [sta::redirect_string_end]
  if {$failed} {
    puts $text
    return -options $options $result
  }
  return $text
}

# Run a command and fail on any warning it prints
proc quietly {what command} {
  set text [uplevel 1 [list capture $command]]
  set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
  if {[llength $warnings]} {
    fail "$what printed [llength $warnings] warning(s), the first: [lindex $warnings 0]"
  } else {
    pass "$what read"
  }
}

# Read the settings of the run
set corner [input FLAT_CORNER]
if {$corner ni {ss ff}} {
  stop "FLAT_CORNER is '$corner', not ss (setup) or ff (hold)"
}
set mode [input MODE]
set report_only [expr {[info exists ::env(FLAT_REPORT_ONLY)] && $::env(FLAT_REPORT_ONLY) eq "1"}]
set ideal [expr {[info exists ::env(FLAT_CLOCKS)] && $::env(FLAT_CLOCKS) eq "ideal"}]
if {$ideal && !$report_only} {
  stop "FLAT_CLOCKS=ideal is allowed only with FLAT_REPORT_ONLY=1"
}
set reports [expr {[info exists ::env(FLAT_REPORTS)] ? $::env(FLAT_REPORTS) : ""}]
puts "flat timing at [string toupper $corner] in $mode[expr {$report_only ? ", report only" : ""}]"

# Check that every input exists
set libs [existing [input FLAT_LIBS] "Liberty file"]
set tag _[string toupper $corner]_
foreach lib $libs {
  if {[string match asap7sc7p5t_* [file tail $lib]] && ![string match *$tag* [file tail $lib]]} {
    stop "$lib is not a view of the [string toupper $corner] corner"
  }
}
set top_netlist [existing [input FLAT_TOP_NETLIST] "top netlist"]
set partition_netlist [existing [input FLAT_PARTITION_NETLIST] "partition netlist"]
set sdc [existing [input SDC_FILE] "constraints"]
set spefs {}
foreach level {TOP PARTITION} {
  if {[info exists ::env(FLAT_${level}_SPEF)] && [string trim $::env(FLAT_${level}_SPEF)] ne ""} {
    dict set spefs $level [existing [string trim $::env(FLAT_${level}_SPEF)] "[string tolower $level] parasitics"]
  }
}
if {[dict size $spefs] == 1} {
  stop "parasitics given for one level only ([dict keys $spefs])"
}
if {![dict size $spefs]} {
  if {$report_only} {
    puts "report: no parasitics given, so every wire has zero delay"
  } else {
    stop "no parasitics given (FLAT_TOP_SPEF, FLAT_PARTITION_SPEF)"
  }
}

# Read the cells and macros of the corner; the kit's files carry timing groups on output pins,
# which the reader ignores with a warning for each
suppress_msg 1212
foreach lib $libs {
  read_liberty $lib
}

# Link both levels, so that each partition instance is its netlist and no black box stands in
read_verilog $partition_netlist
read_verilog $top_netlist
link_design -no_black_boxes rtt_top
set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "rtt_partition"} {
    lappend partitions $cell
  }
}
set names [lmap cell $partitions { get_full_name $cell }]
expect {[llength $partitions] == 4} "four partition instances ([join $names {, }])"
set leaves {}
foreach cell $partitions {
  if {![get_property $cell is_hierarchical]} {
    lappend leaves [get_full_name $cell]
  }
}
expect {[llength $leaves] == 0} "every partition instance linked to the partition netlist[listing $leaves]"

# Read the parasitics, the partition's once for each instance
if {[dict size $spefs]} {
  quietly "top parasitics [dict get $spefs TOP]" { read_spef [dict get $spefs TOP] }
  foreach name $names {
    quietly "partition parasitics for $name" { read_spef -path $name [dict get $spefs PARTITION] }
  }

  # Count the drivers of loaded nets that no parasitics reach; an unloaded output, such as a carry
  # out that nothing reads, needs none
  set text [capture { report_parasitic_annotation -report_unannotated }]
  set section ""
  set missing {}
  set unloaded 0
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
      set section [expr {$partially eq "" ? "unannotated" : "partially annotated"}]
      continue
    }
    if {$line eq "" || $section eq ""} continue
    set pin [get_pins -quiet $line]
    if {$pin eq "" && [get_ports -quiet $line] ne ""} {
      set pin [sta::get_port_pin [get_ports $line]]
    }
    if {$pin eq ""} {
      fail "cannot find the driver $line that the annotation report names"
      continue
    }
    set loads 0
    set others [$pin connected_pin_iterator]
    while {[$others has_next]} {
      set other [$others next]
      if {[$other is_load] && ![$other is_hierarchical]} {
        incr loads
      }
    }
    $others finish
    if {$loads} {
      lappend missing "$line ($section)"
    } else {
      incr unloaded
    }
  }
  if {$section eq ""} {
    fail "no annotation counts in: $text"
  }
  expect {[llength $missing] == 0} "every loaded driver annotated ([llength $missing] not, $unloaded unloaded drivers left out)[listing $missing]"
}

# Read the constraints of the mode. On built trees the port budgets count from the registers'
# mean clock arrival, as in each level's sign-off; without the flag they would count from the
# clock edge at the pin and move every port path by the whole insertion delay.
set ::env(MODE) $mode
if {!$ideal} {
  set ::clock_tree_built 1
}
quietly "constraints $sdc in $mode" { read_sdc $sdc }
if {!$ideal} {
  set_propagated_clock [all_clocks]
}
set clock [lindex [all_clocks] 0]
set period [get_property $clock period]

# Report the slack of the whole design
if {$corner eq "ss"} {
  set path_delay max
  set check setup
} else {
  set path_delay min
  set check hold
}
judge [worst_slack -$path_delay] "$check WNS at [string toupper $corner] in $mode:"
judge [total_negative_slack -$path_delay] "$check TNS at [string toupper $corner] in $mode:"

# Show the worst path of the whole design
report_checks -path_delay $path_delay -fields {slew cap fanout} -digits 1

# Sort the data pins of each partition into inputs and outputs; a pin that a clock source
# reaches is a clock pin and is left out
set sources [lmap pin [get_property $clock sources] { get_full_name $pin }]
set boundary {}
foreach name $names {
  foreach pin [get_pins $name/*] {
    set clocked 0
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      if {[get_full_name $start] in $sources} {
        set clocked 1
      }
    }
    if {!$clocked} {
      dict lappend boundary [list $name [get_property $pin direction]] $pin
    }
  }
}

# Report the worst path across each side of each partition
set crossing_worst {}
dict for {side pins} $boundary {
  lassign $side name direction
  set ends [find_timing_paths -through $pins -path_delay $path_delay -group_path_count 1]
  if {![llength $ends]} {
    fail "no $check path through the ${direction}s of $name"
    continue
  }
  set end [lindex $ends 0]
  set slack [sta::time_sta_ui [$end slack]]
  set start [get_full_name [[[$end path] start_path] pin]]
  puts "$name [llength $pins] ${direction}s: worst $check slack [format %.1f $slack] ps from $start to [get_full_name [$end pin]]"
  lappend crossing_worst [list $slack $pins]
}
if {[llength $crossing_worst]} {
  set worst [lindex [lsort -real -index 0 $crossing_worst] 0]
  report_checks -through [lindex $worst 1] -path_delay $path_delay -fields {slew cap fanout} -digits 1
}

# Stop short of clock arrivals, which mean nothing on an ideal clock
if {$ideal} {
  puts "report: clocks kept ideal, so insertion delay and skew are not measured"
  finish
}

# Find the clock pin of the register at a path end, or nothing for a clock gate, a macro or a port
proc register_clock {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  foreach other [get_pins -of_objects [$pin instance]] {
    if {[get_property $other is_register_clock]} {
      return $other
    }
  }
  return ""
}

# Take the clock arrival at a register midway between early and late, at its rising edge
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# Find the registers that launch and capture across each boundary pin
set arrivals {}
set pairs {}
set left_out 0
set one_sided 0
dict for {side pins} $boundary {
  set name [lindex $side 0]
  foreach pin $pins {
    set launches {}
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      if {[get_property $start is_register_clock]} {
        lappend launches $start
      } else {
        incr left_out
      }
    }
    set captures {}
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
      set register [register_clock $end]
      if {$register eq ""} {
        incr left_out
      } else {
        lappend captures $register
      }
    }
    if {![llength $launches] || ![llength $captures]} {
      incr one_sided
      continue
    }
    foreach register [concat $launches $captures] {
      set register_name [get_full_name $register]
      if {![dict exists $arrivals $register_name]} {
        dict set arrivals $register_name [arrival $register]
      }
    }
    foreach launch [lmap clock_pin $launches { get_full_name $clock_pin }] {
      foreach capture [lmap clock_pin $captures { get_full_name $clock_pin }] {
        dict set pairs [list $launch $capture] $name
      }
    }
  }
}
puts "[dict size $arrivals] registers in [dict size $pairs] pairs across the boundaries; left out $left_out path ends at a port, a clock gate or a macro, and $one_sided boundary pins with a register on one side only"

# Report the insertion delay of the boundary registers of each level
set levels {}
dict for {register time} $arrivals {
  set level top
  foreach name $names {
    if {[string match $name/* $register]} {
      set level $name
    }
  }
  dict lappend levels $level $time
}
foreach level [lsort [dict keys $levels]] {
  set times [dict get $levels $level]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "insertion delay at %s, %s: %d registers, mean %.1f ps, from %.1f to %.1f ps" \
    [string toupper $corner] $level [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

if {![dict size $pairs]} {
  fail "no pair of registers across a boundary"
  finish
}

# Hold every boundary register within 30 ps of their common mean. The sign-off command allows
# the port registers of one level 5% of the period or 30 ps on this kit, and the tighter of the
# two is taken here across both levels, so that no spread passes that one level would fail.
set bar [expr {min(0.05 * $period, 30.0)}]
set times [dict values $arrivals]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set outliers {}
dict for {register time} $arrivals {
  if {abs($time - $mean) > $bar} {
    lappend outliers [list [expr {abs($time - $mean)}] $register]
  }
}
set outliers [lsort -real -decreasing -index 0 $outliers]
set text [format "boundary registers within %.1f ps of their mean arrival %.1f ps at %s" $bar $mean [string toupper $corner]]
if {[llength $outliers]} {
  append text [format ", %d outside, the worst %s %.1f ps away" [llength $outliers] [lindex $outliers 0 1] [lindex $outliers 0 0]]
}
if {$report_only} {
  puts "report: $text"
} else {
  expect {[llength $outliers] == 0} $text
}

# Report the skew of each pair, capture arrival less launch arrival
set skews {}
dict for {pair name} $pairs {
  lassign $pair launch capture
  lappend skews [list [expr {[dict get $arrivals $capture] - [dict get $arrivals $launch]}] $launch $capture $name]
}
set skews [lsort -real -index 0 $skews]
foreach {label entry} [list smallest [lindex $skews 0] largest [lindex $skews end]] {
  lassign $entry skew launch capture name
  puts [format "%s pair skew at %s: %.1f ps, %s to %s (%s)" $label [string toupper $corner] $skew $launch $capture $name]
}
if {$reports ne ""} {
  file mkdir $reports
  set file $reports/skew_${mode}_$corner.txt
  set out [open $file w]
  puts $out "# skew_ps launch capture partition"
  foreach entry $skews {
    puts $out [format "%.1f %s %s %s" {*}$entry]
  }
  close $out
  puts "wrote the skew of every pair to $file"
}

finish
