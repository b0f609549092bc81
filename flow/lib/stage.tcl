# Stage helpers

proc read_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }

  # Stages from the clock tree on repair at the slow and the fast corner together
  if {[info exists ::env(FAST_LIB_FILES)] && $::env(FAST_LIB_FILES) ne ""} {
    define_corners ss ff
    foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
      read_liberty -corner ss $lib
    }
    foreach lib [concat $::env(FAST_LIB_FILES) $::env(FAST_ADDITIONAL_LIBS)] {
      read_liberty -corner ff $lib
    }
    return
  }
  foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
  }
}

proc read_timing {} {
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl

  # Estimate signal wires on the level's bus layers where it names them, in place of the kit's
  # average, which makes a long span look about 2.5 times slower
  if {[info exists ::env(SIGNAL_WIRE_LAYERS)] && $::env(SIGNAL_WIRE_LAYERS) ne ""} {
    set_wire_rc -signal -layers $::env(SIGNAL_WIRE_LAYERS)
  }
}

# Time on extracted wires. The SDC counts the port budgets from the register nearest the mean
# clock arrival, which it picks when it is read: read it again once the wires are extracted, so
# that repairs and reports count from the register that sign-off takes and not from one picked
# on estimated wires. On one top the two registers were clocked 10 ps apart, and the final report
# then read a hold miss of 11.5 ps that the ECO had not seen.
proc read_extracted {spef} {
  read_spef $spef
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

proc load_stage {name} {
  read_db $::env(RESULTS_DIR)/$name.odb
  read_timing
}

# Options that the level's settings add to a router or repair command: the congestion that global
# routing may leave, the time limit of detailed routing, and the share of each slew and
# capacitance limit, in percent, that repair on global routes keeps for what detailed routing adds
proc routing_options {command} {
  switch $command {
    repair_limits {
      if {[info exists ::env(GRT_LIMIT_MARGIN)]} {
        return [list -slew_margin $::env(GRT_LIMIT_MARGIN) -cap_margin $::env(GRT_LIMIT_MARGIN)]
      }
    }
    global_route {
      if {$::env(GRT_ALLOW_CONGESTION)} {
        return -allow_congestion
      }
    }
    detailed_route {
      if {$::env(ROUTE_TIME_LIMIT) > 0} {
        return [list -droute_time_limit $::env(ROUTE_TIME_LIMIT)]
      }
    }
  }
  return {}
}

# The outlines of the hardened partitions in microns, as west, south, east and north edges by
# instance name, in the database's order
proc partition_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "rtt_partition"} continue
    set box [$inst getBBox]
    dict set boxes [$inst getName] \
      [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  return $boxes
}

# The cluster that the partitions make: its edges and centre in microns
proc cluster_edges {boxes} {
  set boxes [dict values $boxes]
  set west [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
  set south [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
  set east [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
  set north [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
  return [dict create west $west south $south east $east north $north \
    centre_x [expr {($west + $east) / 2}] centre_y [expr {($south + $north) / 2}]]
}

# Write the database for the router and DEF for the open tools and sign-off
proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
  puts "saved $name"
}

proc report_stage {name} {
  set file $::env(REPORTS_DIR)/$name.rpt
  report_design_area > $file
  report_worst_slack -max >> $file
  report_worst_slack -min >> $file
  report_tns >> $file
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $file
  report_checks -path_delay min -group_path_count 3 >> $file
  puts "$name: [exec grep -E {^(worst slack|tns|Design area)} $file]"
}

# Swap the RVT cells of the matching instances to their LVT twins, which have the same footprint
proc map_lvt {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    if {[regexp {^(\w+_ASAP7_75t_)R$} [[$inst getMaster] getName] -> stem]} {
      $inst swapMaster [[ord::get_db] findMaster ${stem}L]
      incr count
    }
  }
  puts "mapped $count cells of $pattern to LVT"
}

# Snap a length up to a whole number of grid steps
proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Note where every cell stands, so that the nets of new, resized and moved cells can be routed again
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

# Take the wires off every net that touches a changed cell, and route those nets again
proc route_changed {before} {
  set changed_nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {$name ni $::touched && [dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "routing [dict size $changed_nets] nets of changed cells again"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_3_eco_congestion.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1 {*}[routing_options detailed_route]
}
