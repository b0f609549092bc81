# Hold buffers by class

source $::env(FLOW_DIR)/setup.tcl
set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match HB* $master]}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Walk back over buffers to the net's real driver
proc source_of {net} {
  for {set step 0} {$step < 200} {incr step} {
    foreach bterm [$net getBTerms] {
      return port
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return undriven
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        return partition
      }
      return register
    }
    set net [input_net $inst]
  }
  error "buffer chain longer than 200 before [$net getName]"
}

# Walk forward over buffers to the sinks' kinds
proc sinks_of {net} {
  set kinds {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        lappend kinds port
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[is_buffer $inst]} {
          lappend next [output_net $inst]
        } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
          lappend kinds [expr {[string match scan_in* $pin] ? "scan" : "partition"}]
        } elseif {$pin eq "SI" || [string match scan_lockup_* [$inst getName]]} {
          lappend kinds scan
        } else {
          lappend kinds register
        }
      }
    }
    set nets [lsearch -all -inline -not $next NULL]
  }
  lsort -unique $kinds
}

# Sort every hold buffer by where its path starts and ends
set count {}
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr total
  set from [source_of [input_net $inst]]
  set to [sinks_of [output_net $inst]]
  if {"scan" in $to} {
    set class scan
  } elseif {$from eq "port"} {
    set class "input ports"
  } elseif {$from eq "partition" || "partition" in $to} {
    set class boundary
  } elseif {"port" in $to} {
    set class "output ports"
  } else {
    set class "top register to register"
  }
  dict incr count $class
}
puts "hold buffers in $stage: $total"
dict for {class number} $count {
  puts [format "  %-26s %6d" $class $number]
}
