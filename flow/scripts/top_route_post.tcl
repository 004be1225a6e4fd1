# AFTER DETAILED ROUTING, TOP
# The tree's nets get back the non-default rules that top_route_pre.tcl took off for the routing.
foreach {net rule} $::tree_rules {
  $net setNonDefaultRule $rule
}
puts "tree routes: non-default rules restored on [expr {[llength $::tree_rules] / 2}] nets"
