# Scan chain table for the testbench
# Usage: tclsh chains.tcl OUTPUT CHAIN_FILE SCOPE BIT_OFFSET [CHAIN_FILE SCOPE BIT_OFFSET ...]

if {[llength $argv] < 4 || ([llength $argv] - 1) % 3} {
  puts stderr "usage: tclsh chains.tcl OUTPUT CHAIN_FILE SCOPE BIT_OFFSET ..."
  exit 2
}
set output [lindex $argv 0]

# Read the chains of each level; SCOPE is the path of the level's instance below the simulated top
# ("" for the top itself), and BIT_OFFSET moves its scan port bits to the top's
set chains {}
foreach {chain_file scope offset} [lrange $argv 1 end] {
  set file [open $chain_file]
  set current ""
  while {[gets $file line] >= 0} {
    if {$line eq "" || [string match "#*" $line]} continue
    switch -- [lindex $line 0] {
      chain {
        if {$current ne ""} {
          lappend chains $current
        }
        lassign $line word index in_port out_port flop_count latch_count
        if {![regexp {^scan_in\[(\d+)\]$} $in_port -> in_bit] || ![regexp {^scan_out\[(\d+)\]$} $out_port -> out_bit]} {
          error "$chain_file: unreadable chain line: $line"
        }
        set label [string trim "[string trimright $scope .] chain $index"]
        set current [dict create label $label scope $scope in [expr {$in_bit + $offset}] out [expr {$out_bit + $offset}] count $flop_count flops {} file $chain_file]
      }
      flop {
        if {$current eq ""} {
          error "$chain_file: flop before the first chain"
        }
        dict lappend current flops [lindex $line 1]
      }
      latch {}
      default {
        error "$chain_file: unreadable line: $line"
      }
    }
  }
  close $file
  if {$current ne ""} {
    lappend chains $current
  }
}
if {![llength $chains]} {
  error "no chain in [lrange $argv 1 end]"
}

# Check each chain's flop count against its header
set longest 0
foreach chain $chains {
  set length [llength [dict get $chain flops]]
  if {$length != [dict get $chain count] || $length == 0} {
    error "[dict get $chain file]: [dict get $chain label] lists $length flops against [dict get $chain count] in its header"
  }
  set longest [expr {max($longest, $length)}]
}

# Write the table and one read of each flop's QN, in shift order
set file [open $output w]
puts $file "localparam int CHAINS = [llength $chains];"
puts $file "localparam int MAX_LENGTH = $longest;"
foreach {name key} {IN_BIT in OUT_BIT out LENGTH count} {
  puts $file "localparam int $name \[CHAINS\] = '{[join [lmap chain $chains { dict get $chain $key }] {, }]};"
}
puts $file "localparam string LABEL \[CHAINS\] = '{[join [lmap chain $chains { format {"%s"} [dict get $chain label] }] {, }]};"
puts $file ""
puts $file "task automatic read_chains();"
set index 0
foreach chain $chains {
  set position 0
  foreach flop [dict get $chain flops] {
    puts $file "  observe($index, $position, dut.[dict get $chain scope]\\$flop .QN, \"[dict get $chain scope]$flop\");"
    incr position
  }
  incr index
}
puts $file "endtask"
close $file
puts "wrote [llength $chains] chains of up to $longest flops to $output"
