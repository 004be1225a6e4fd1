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
