# Settings of the routing and finishing stages of the top, on top of the clock tree's. The flow
# reads this file from the clock tree on; the clock tree's stage is redone only when backend.mk or
# config.mk change, the routing stages also when this file does.
include $(dir $(lastword $(MAKEFILE_LIST)))backend.mk

# GLOBAL ROUTE
# The global router gives its clock layer range to every clock net that drives no register's clock
# pin: the trunk, the H-tree and its lane leaves, the branch repeaters, the column taps and delay
# chains, and the inner levels of the register trees. Those route on M6 and M7, the layers whose
# resistance the tree step's wire estimate takes (top_cts_post.tcl); the nets to the registers'
# clock pins keep M2 to M7. With M4 as the lowest layer (sign-off run of commit a07fabb), 38% of the
# trunk and H-tree wire lay on M4 and M5, the west branch repeater's net wholly, and at FF the clock
# of the free branch arrived 25 ps earlier with the extracted wires than global route had estimated.
# The floorplan stored M4 in the database, so the hook sets the range again before global route.
export MIN_CLK_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_grt_layers.tcl
