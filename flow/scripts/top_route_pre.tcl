# BEFORE DETAILED ROUTING, TOP
# The nets that the tree step routed keep their wires and carry no guides, so the flow's check for
# a global route, which reads the guides, finds none. The global routes that the previous stage
# ended with are read back for that check; the detailed router takes its guides from the database
# as before.
set segments $::env(RESULTS_DIR)/5_1_grt.segs
if {![file isfile $segments]} {
  error "the global route's segments $segments are missing"
}
read_global_route_segments $segments

# The router reads a non-default rule on a net whose wire it keeps as a spacing demand at each of
# the wire's pin connections, which it cannot mend: the first routed top of this flow stopped at 9
# markers, M2 beside the rails on the four column taps. The rule comes off those nets for the
# routing and goes back after it (top_route_post.tcl).
set ::tree_rules {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$net getWire] ne "NULL" && [llength [$net getGuides]] == 0} {
    lappend ::tree_rules $net $rule
    $net setNonDefaultRule NULL
  }
}
puts "tree routes: non-default rules dropped on [expr {[llength $::tree_rules] / 2}] nets for the routing"
