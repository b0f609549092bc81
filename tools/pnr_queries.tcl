# Place-and-route queries

# Instances that a data input reaches, or that drive a data output, across logic only
proc port_path_cells {inputs outputs} {
  set found {}
  if {[llength $inputs]} {
    lappend found {*}[get_fanout -from $inputs -endpoints_only -flat -only_cells]
  }
  if {[llength $outputs]} {
    lappend found {*}[get_fanin -to $outputs -startpoints_only -flat -only_cells]
  }
  return $found
}
