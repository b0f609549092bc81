# Timing ECO on the routed layout

source $::env(FLOW_DIR)/setup.tcl
source tools/pnr_hooks.tcl
set ::clock_tree_built 1
load_stage 5_route
set_propagated_clock [all_clocks]
set_dont_use $::env(PLACE_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)
set block [ord::get_db_block]

# Time on the extracted wires, as sign-off does. A level whose route still has faults before the
# ECO, which the ECO's own detailed route then mends, extracts them as they are.
proc time_extracted {name} {
  extract_routed $::env(PLATFORM_DIR)/rcx_patterns.rules [expr {!$::env(ECO_REPAIR) || $::env(ECO_ROUTE_FAULTS)}]
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_extracted $::env(RESULTS_DIR)/$name.spef
  report_stage $name
}
# A level whose route is not clean yet keeps its routes as they are
if {!$::env(ECO_REPAIR)} {
  save_stage 5_3_eco
  exit
}
time_extracted 5_3_eco_before

set before [cell_places]
set ::touched {}

# Clock the top's registers as late as the partitions' registers, on the routed clock. The tree
# builder balances each partition to its view's insertion delay on estimated wires, where every
# branch lay within 12 ps of it; as routed, the branches to the cluster centre came out 20 to
# 37 ps later and those of the east strip (the sample and register stations, the output
# registers, the register block and the estimator) about 10 ps later, and in the release layout
# the east strip's boundary registers lay 40 ps before the partitions' port registers. The target
# is the mean arrival of the partitions' registers at SS: the arrival at each partition's clock
# pin plus the mean that its view stage measured. With the top's registers there, the mean clock
# arrival that the port budgets count from is the same for the top alone as for both levels
# timed flat, and the partitions' port registers, which their views publish within a few ps of
# that mean, stay within the boundary skew limit.
if {[info exists ::env(BALANCE_CLOCK)] && $::env(BALANCE_CLOCK) ne ""} {
  source $::env(FLOW_LIB)/clock.tcl
  set source [open $::env(BALANCE_CLOCK)]
  set means [read $source]
  close $source
  if {![regexp -line {^registers ([0-9.]+)$} $means -> register_mean]} {
    error "no register mean in $::env(BALANCE_CLOCK): $means"
  }
  set arrivals [lmap pin [get_pins -of_objects [get_cells -filter "ref_name == $::env(BALANCE_BLOCKS)"] -filter "name == clk"] {
    clock_arrival $pin ss
  }]
  if {![llength $arrivals]} {
    error "found no clock pin of a $::env(BALANCE_BLOCKS) instance"
  }
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $register_mean}]
  set clock_net [[$block findBTerm clk] getNet]

  # Speed up the leaves with registers that would lie beyond the skew limit, less a guard for the
  # routing to come, after the partitions' registers. Their views give the port registers' arrival
  # on an ideal edge, and the slew at each partition's clock pin adds to it.
  set pins [get_pins -of_objects [get_cells -filter "ref_name == $::env(BALANCE_BLOCKS)"] -filter "name == clk"]
  set added [lmap pin $pins {
    view_slew_delay $::env(BALANCE_VIEW) clk [get_property $pin slew_max_rise]
  }]
  set partition_mean [expr {$target + [tcl::mathop::+ {*}$added] / [llength $added]}]
  puts [format "partitions' registers at %.1f ps at SS, %.1f ps of it for the slew at their clock pins" \
    $partition_mean [expr {$partition_mean - $target}]]
  speed_late_leaves $clock_net [expr {$partition_mean + $::env(BALANCE_LIMIT) - $::env(BALANCE_GUARD)}] ss \
    $::env(BALANCE_FAST_LEAF) 4
  delay_early_branches $clock_net $target ss $::env(BALANCE_BUFFER) $::env(BALANCE_UNIT) $::env(BALANCE_LIMIT)
} else {
  puts "no partition register means given: the clock is not balanced to them"
}


# Take hold buffers off the input-port paths with less setup slack than the target, the last ones
# first, as far as hold at that end keeps the level's ECO hold margin. A port path's hold padding
# follows its port register's clock at FF, and the repairs leave more of it than hold needs, which
# costs setup at SS; sign-off reads these paths about 17 ps slower than this stage does. Each
# buffer's delay is read from the path at each corner, and the instances beside a removed buffer
# are kept for routing again.
proc trim_port_hold_buffers {margin target} {
  set removed {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $target] {
    if {![get_property [get_property $path startpoint] is_port]} continue
    set endpoint [get_property $path endpoint]
    set late [expr {$target - [get_property $path slack]}]
    set room [expr {[get_property $endpoint slack_min] - $margin}]
    set early_path [lindex [find_timing_paths -path_delay min -to $endpoint] 0]
    set early_delays {}
    set previous {}
    foreach point [get_property $early_path points] {
      set pin [get_property $point pin]
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        dict set early_delays [get_full_name [get_cells -of_objects $pin]] [expr {[get_property $point arrival] - $previous}]
      }
      set previous [get_property $point arrival]
    }
    set chain {}
    set previous {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne "" && [get_property $pin direction] eq "output" && [string match hold* [get_full_name $cell]]} {
        lappend chain [list [get_full_name $cell] [expr {[get_property $point arrival] - $previous}]]
      }
      set previous [get_property $point arrival]
    }
    foreach entry [lreverse $chain] {
      lassign $entry name late_delay
      if {$late <= 0 || ![dict exists $early_delays $name]} break
      set early_delay [dict get $early_delays $name]
      if {$early_delay > $room} break
      set room [expr {$room - $early_delay}]
      set late [expr {$late - $late_delay}]
      lappend removed $name
    }
  }
  set removed [lsort -unique $removed]
  foreach name $removed {
    set inst [[ord::get_db_block] findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lappend ::touched [[$other getInst] getName]
        }
      }
    }
  }
  puts "removing [llength $removed] hold buffers from input-port paths under $target ps of setup slack"
  if {[llength $removed]} {
    remove_buffers {*}$removed
  }
}

# Size up slow-slew registers on near-critical paths, since the timing repair leaves a register
# alone on a path that it reads as met, and an SDFHx1 at 0.2 ns of output slew is slow. Returns
# the station registers that it frees from FIRM, each with its master, orientation and place before.
proc size_slow_registers {slew_limit slack_limit} {
  set sized {}
  set freed {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == output"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![regexp {^(S?DFF?H\w*x)([0-9]+)(_.*)$} $master -> head size tail]} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $slew_limit || [get_property $pin slack_max] >= $slack_limit} continue
    set bigger [lindex [get_lib_cells -quiet */$head[expr {$size + 1}]$tail] 0]
    if {$bigger eq ""} continue
    set name [get_full_name $cell]
    if {[get_property $bigger dont_use]} {
      puts "  $name: [get_name $bigger] is on the don't-use list, left as $master"
      continue
    }
    if {[dict exists $sized $name]} continue
    # Free a wider station register for detailed placement to legalize
    set inst [[ord::get_db_block] findInst $name]
    if {[$inst getPlacementStatus] eq "FIRM"} {
      lappend freed [list $name $master [$inst getOrient] {*}[$inst getLocation]]
    }
    replace_cell $cell $bigger
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
    dict set sized $name "$master [format %.0f $slew] ps"
  }
  puts "sized up [dict size $sized] registers with an output slew over $slew_limit ps on paths under $slack_limit ps of setup slack"
  dict for {name why} $sized {
    puts "  $name: $why"
  }
  return $freed
}

# Repair limits, hold and setup on the extracted wires. The functional mode holds the scan enable
# by case analysis, which leaves its tree without slews, so limits are repaired with the enable
# free, as shift mode has it, and with the level's margin.
global_route -start_incremental
set freed {}
if {[info exists ::env(ECO_REGISTER_SLEW)] && $::env(ECO_REGISTER_SLEW) ne ""} {
  # Size again a register that one step leaves slow
  for {set step 0} {$step < $::env(ECO_REGISTER_STEPS)} {incr step} {
    lappend freed {*}[size_slow_registers $::env(ECO_REGISTER_SLEW) $::env(ECO_REGISTER_SLACK)]
  }
}

# Legalize the sized station registers before the repairs place buffers around them, and fix
# them again. Left free until after the repairs, one was pushed 3.9 um from its place. A station
# register that the wider cell would move more than half a micron keeps its cell and place, since
# the stations are placed by design; legalizing again then moves its neighbours instead.
if {[llength $freed]} {
  detailed_placement
  set microns [[ord::get_db_tech] getDbUnitsPerMicron]
  set kept 0
  foreach entry $freed {
    lassign $entry name master orient x y
    set inst [$block findInst $name]
    lassign [$inst getLocation] new_x new_y
    set moved [expr {hypot($new_x - $x, $new_y - $y) / double($microns)}]
    if {$moved > 0.5} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
      $inst setOrient $orient
      $inst setLocation $x $y
      puts [format "  %s keeps %s: the wider cell would stand %.3f um from its place" $name $master $moved]
      incr kept
    }
    $inst setPlacementStatus FIRM
  }
  if {$kept} {
    detailed_placement
  }
  puts "[expr {[llength $freed] - $kept}] sized station registers stand FIRM again, $kept kept their cells"
}
if {$::env(ECO_REPAIR_LIMITS)} {
  set held [get_ports -quiet scan_en]
  if {[llength $held]} {
    unset_case_analysis $held
  }
  repair_limits -case_ports {*}[routing_options repair_limits]
  if {[llength $held]} {
    set_case_analysis 0 $held
  }
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
if {$::env(ECO_TRIM_PORT_HOLD)} {
  trim_port_hold_buffers $::env(ECO_HOLD_MARGIN) $::env(ECO_PORT_SETUP_TARGET)
}
detailed_placement

route_changed $before
time_extracted 5_3_eco

# Further rounds repair what still misses on the wires as routed. A buffer that the first round
# puts on a long net is timed there on its global route, and its net as routed can end slower:
# the first round left a slew buffer driving 35 fF at 0.24 ns. Each round sizes and buffers only
# the paths that miss, with the level's options for these rounds, and routes their nets again.
for {set round 2} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  if {$setup >= 0 && $hold >= 0} {
    puts "ECO round $round not needed: setup slack [format %.2f $setup] ps, hold slack [format %.2f $hold] ps"
    break
  }
  puts "ECO round $round: setup slack [format %.2f $setup] ps, hold slack [format %.2f $hold] ps"
  set before [cell_places]
  set ::touched {}
  global_route -start_incremental
  if {$hold < 0} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0
  }
  if {$setup < 0} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$::env(ECO_LATER_SETUP_OPTIONS)
  }
  detailed_placement
  route_changed $before
  time_extracted 5_3_eco
}

# Where timing still misses, repair on the routed wires by rounds that route and extract each
# change and are taken back where they lose (repair_routed in tools/pnr_hooks.tcl)
if {$::env(ECO_ROUTED_ROUNDS) > 0 && ([worst_slack -max] < 0 || [worst_slack -min] < 0)} {
  puts "routed repair: setup slack [format %.2f [worst_slack -max]] ps, hold slack [format %.2f [worst_slack -min]] ps"
  repair_routed $::env(ECO_ROUTED_ROUNDS) $::env(ECO_HOLD_MARGIN) $::env(ECO_ROUTED_TIME_LIMIT) \
    $::env(REPORTS_DIR)/5_3_eco_drc.rpt
  time_extracted 5_3_eco
}

# Split the wire ahead of every load pin that the rounds after the first limit repair left over
# its slew limit. Their hold buffers and routes come after that repair, and a slew that the wire
# alone makes is not mended by the repair on routed wires, which can only size the driver: on
# the layout of 8621655 a crossbar hop ended with 326.5 ps at its station's D pin against the
# limit of 320 ps, behind a BUFx12f that drove 54.5 fF of wire, and sign-off failed it. Each such
# pin gets a buffer halfway along the straight line from the driver's pin: of the driver's cell
# where that is a buffer, and otherwise of the level's split cell, as for a partition's output.
# A driver pin over its own limit gets a buffer of the split cell beside it.
proc slew_violators {} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  if {[llength $pins] != [sta::max_slew_violation_count]} {
    error "read [llength $pins] slew violators from the report, but the timer counts [sta::max_slew_violation_count]"
  }
  return $pins
}
# A pin's place in database units; a pin that the layout does not hold or place stops the stage
proc pin_place {name} {
  set iterm [[ord::get_db_block] findITerm $name]
  if {$iterm eq "NULL"} {
    error "no pin $name in the layout"
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "pin $name has no place in the layout"
  }
  list $x $y
}
if {$::env(ECO_REPAIR_LIMITS)} {
  set over [slew_violators]
  puts "[llength $over] pins over their slew limit after the repair rounds"
  if {[llength $over]} {
    set before [cell_places]
    set ::touched {}
    global_route -start_incremental
    set microns [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach name $over {
      set pin [get_pins $name]
      set direction [get_property $pin direction]
      if {$direction eq "output"} {
        # A driver over its own limit, such as a partition's output pin with a long wire: a buffer
        # beside the pin takes all its loads
        set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        lassign [pin_place $name] x y
        set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */$::env(ECO_SPLIT_BUFFER)] 0] -load_pins $loads \
          -location [list [expr {$x / double($microns)}] [expr {$y / double($microns)}]] -buffer_name slew_split]
        puts [format "  %s: %s beside it, before %d loads" $name [get_full_name $buffer] [llength $loads]]
        continue
      }
      if {$direction ne "input"} {
        error "$name is over its slew limit but is neither a load nor a driver pin"
      }
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      set master [get_property [get_cells -of_objects $driver] ref_name]
      if {![string match BUF* $master]} {
        set master $::env(ECO_SPLIT_BUFFER)
      }
      lassign [pin_place [get_full_name $driver]] driver_x driver_y
      lassign [pin_place [get_full_name $pin]] load_x load_y
      set x [expr {($driver_x + $load_x) / 2.0 / $microns}]
      set y [expr {($driver_y + $load_y) / 2.0 / $microns}]
      set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */$master] 0] -load_pins $pin -location [list $x $y] -buffer_name slew_split]
      puts [format "  %s: %s at %.1f %.1f um, after %s" $name [get_full_name $buffer] $x $y [get_full_name $driver]]
    }
    detailed_placement
    route_changed $before
    time_extracted 5_3_eco
    puts "[sta::max_slew_violation_count] pins over their slew limit after the split"
  }
}
save_stage 5_3_eco
