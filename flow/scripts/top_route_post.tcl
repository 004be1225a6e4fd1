# AFTER DETAILED ROUTING, TOP
# The tree's nets get back the non-default rules that top_route_pre.tcl took off for the routing,
# and the one-track strips beside their wires are removed.
foreach {net rule} $::tree_rules {
  $net setNonDefaultRule $rule
}
puts "tree routes: non-default rules restored on [expr {[llength $::tree_rules] / 2}] nets"
foreach obs $::tree_strips {
  odb::dbObstruction_destroy $obs
}
puts "tree strips: [llength $::tree_strips] removed"
