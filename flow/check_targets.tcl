# Threshold, outline and feedthrough targets

set design $::env(DESIGN_NAME)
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

if {$design ni {rtt_partition rtt_top}} {
  error "no targets for $design"
}

# Read every threshold flavour of the kit, so that a cell of a flavour the flow leaves out is
# still found and counted
read_lef $::env(TECH_LEF)
set cell_lefs [glob [file dirname [lindex $::env(SC_LEF) 0]]/asap7sc7p5t_28_*_1x_*.lef]
foreach lef [lsort -unique [concat $cell_lefs $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]] {
  read_lef $lef
}

# Read the timing views, or at the top the partition view that TARGETS_VIEW names; the kit's
# Liberty files carry timing groups on output pins, which the reader ignores with a warning each
suppress_message STA 1212
if {$design eq "rtt_partition"} {
  set libs [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)]
} elseif {[info exists ::env(TARGETS_VIEW)]} {
  set libs [list $::env(TARGETS_VIEW)]
} else {
  set libs $::env(ADDITIONAL_LIBS)
}
foreach lib $libs {
  read_liberty $lib
}

# Read the layout, or the DEF that TARGETS_DEF names
if {[info exists ::env(TARGETS_DEF)]} {
  set def $::env(TARGETS_DEF)
} else {
  set def $::env(RESULTS_DIR)/3_place.def
}
if {![file exists $def]} {
  error "missing $def"
}
read_def $def
set block [ord::get_db_block]
puts "checking $design targets on $def"

# Count cells by threshold flavour
set flavours {R 0 L 0 SL 0 SRAM 0 other 0}
set others {}
set taps 0
set fill 0
set slvt_fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  set flavour other
  regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour
  if {![dict exists $flavours $flavour]} {
    set flavour other
  }
  set type [$master getType]

  # Leave out taps, which hold no transistor, and fill and decap, whose number follows the free
  # area, so that empty rows cannot dilute the share
  if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    incr taps
    continue
  }
  if {$type eq "CORE_SPACER"} {
    incr fill
    if {$flavour eq "SL"} {
      incr slvt_fill
    }
    continue
  }
  dict incr flavours $flavour
  if {$flavour eq "other"} {
    lappend others $name
  }
}
set counted [tcl::mathop::+ {*}[dict values $flavours]]
puts "cells by flavour: [join [lmap {flavour count} $flavours { list $flavour $count }] {, }]"
puts "left out: $taps taps, $fill fill and decap ($slvt_fill of them SLVT)"
if {[llength $others]} {
  puts "cells of no flavour[listing [lsort -unique $others]]"
}

# Judge the SLVT share of the level
expect {$counted > 0} "$counted cells counted"
if {$counted > 0} {
  set share [expr {100.0 * [dict get $flavours SL] / $counted}]
  expect {$share <= 25.0} "SLVT [dict get $flavours SL] of $counted cells ([format %.2f $share]%), at most 25%"
}

# Trace each partition output back to any input that reaches it through no register
if {$design eq "rtt_partition"} {
  set feedthroughs {}
  set outputs 0
  foreach port [get_ports *] {
    if {[get_property $port direction] ne "output"} continue
    incr outputs
    foreach start [get_fanin -to $port -startpoints_only -flat -trace_arcs all] {
      if {[$start is_top_level_port] && [get_full_name $start] ne "clk"} {
        lappend feedthroughs "[get_full_name $start] -> [get_full_name $port]"
      }
    }
  }
  expect {$outputs > 0} "$outputs outputs traced back to their startpoints"
  expect {[llength $feedthroughs] == 0} "[llength $feedthroughs] feedthroughs in the netlist[listing $feedthroughs]"
}

# Measure the outline of the top
if {$design eq "rtt_top"} {
  set die [$block getDieArea]
  set units [$block getDbUnitsPerMicron]
  set width [expr {double([$die dx]) / $units}]
  set height [expr {double([$die dy]) / $units}]
  set aspect [expr {$width / $height}]
  expect {abs($aspect / 1.5 - 1.0) <= 0.02} "die [format %.2f $width] x [format %.2f $height] um, aspect [format %.4f $aspect] within 2% of 1.5"
}

# Find the partition instances of the top and the abstract of each
if {$design eq "rtt_top"} {
  set partitions {}
  set masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match rtt_partition* [$master getName]]} {
      lappend partitions [$inst getName]
      dict set masters "[$master getName] from [[$master getLib] getName]" 1
    }
  }
  set masters [dict keys $masters]
  expect {[llength $partitions] == 4} "four partition instances ([join [lsort $partitions] {, }])"
  expect {[llength $masters] == 1 && [lindex $masters 0] eq "rtt_partition from rtt_partition"} "every partition instance is rtt_partition from its own abstract (found: [join $masters {; }])"

  # List the feedthrough arcs of the partition view, which all four instances share
  set cell [get_lib_cells -quiet */rtt_partition]
  if {[llength $cell] != 1} {
    fail "no single timing view of rtt_partition among $libs"
  } else {
    set checks {setup hold recovery removal width period {Reg Clk to Q} {Latch En to Q} {min clock tree path} {max clock tree path}}
    set roles {}
    set feedthroughs {}
    set unknown {}
    foreach arc_set [$cell timing_arc_sets] {
      set role [$arc_set role]
      dict incr roles $role
      if {$role in {combinational {tristate enable} {tristate disable}}} {
        lappend feedthroughs "[[$arc_set from] name] -> [[$arc_set to] name]"
      } elseif {$role ni $checks} {
        lappend unknown "$role [[$arc_set from] name] -> [[$arc_set to] name]"
      }
    }
    puts "view arcs: [join [lmap {role count} $roles { list $role $count }] {, }]"
    expect {[dict size $roles] > 0} "view of [get_name [lindex $cell 0]] read with [tcl::mathop::+ {*}[dict values $roles]] arcs"
    expect {[llength $unknown] == 0} "every arc of the view is a check, a clock arc or a feedthrough[listing $unknown]"
    expect {[llength $feedthroughs] == 0} "[llength $feedthroughs] feedthroughs in the view, the same in all four instances because they share one master[listing $feedthroughs]"
  }
}

if {$failures} {
  puts "$design targets: $failures check(s) failed"
  exit 1
}
puts "$design targets: all checks passed"
