# Swapped scan inputs
# Usage: tclsh swap_scan_inputs.tcl CHAIN_FILE INPUT OUTPUT

lassign $argv chain_file input output
if {$output eq ""} {
  puts stderr "usage: tclsh swap_scan_inputs.tcl CHAIN_FILE INPUT OUTPUT"
  exit 2
}

# Pick the 100th and 200th flops of chain 0. Swapping their scan inputs cuts the flops between
# them off the chain into a loop.
set flops {}
set file [open $chain_file]
while {[gets $file line] >= 0} {
  if {[string match "chain 1 *" $line]} break
  if {[lindex $line 0] eq "flop"} {
    lappend flops [lindex $line 1]
  }
}
close $file
set first [lindex $flops 99]
set second [lindex $flops 199]
if {$second eq ""} {
  error "chain 0 of $chain_file is shorter than 200 flops"
}

set file [open $input]
set text [read $file]
close $file

# Swap the nets on their SI pins: in Verilog inside each flop's instance, in DEF in the nets'
# pin lists
if {[string match *.def $input]} {
  set escape {apply {{name} { string map {[ \\[ ] \\]} $name }}}
  set pins [list "( [{*}$escape $first] SI )" "( [{*}$escape $second] SI )"]
  set swapped [string map [list [lindex $pins 0] "@first@" [lindex $pins 1] "@second@"] $text]
  set swapped [string map [list "@first@" [lindex $pins 1] "@second@" [lindex $pins 0]] $swapped]
} else {
  set nets {}
  foreach flop [list $first $second] {
    set start [string first "\\$flop " $text]
    if {$start < 0} {
      error "no instance $flop in $input"
    }
    regexp -start $start -indices {\.SI\(([^)]*)\)} $text -> range
    lappend nets $range
  }
  lassign $nets first_range second_range
  set first_net [string range $text {*}$first_range]
  set second_net [string range $text {*}$second_range]

  # Replace the later pin first, so that the earlier one keeps its place in the text
  set swapped $text
  foreach {range net} [lsort -integer -decreasing -index {0 0} -stride 2 [list $first_range $second_net $second_range $first_net]] {
    set swapped [string replace $swapped {*}$range $net]
  }
}
if {$swapped eq $text} {
  error "found neither scan input in $input"
}

set file [open $output w]
puts -nonewline $file $swapped
close $file
puts "swapped the scan inputs of $first and $second into $output"
