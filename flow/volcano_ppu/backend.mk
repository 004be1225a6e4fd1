# Settings of the clock tree, routing and finishing stages of the top. The flow reads this file
# from the clock tree on; it includes the top's config.mk, so that a change here reruns only the
# stages that read it.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CLOCK TREE
# The tree builder makes the register tree of the top with the lanes held off it; the lane tree
# and the balance between the two are scripted after it. Timing is repaired in the hook, after
# the SDC is read again with the tree in place.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_cts_post.tcl
export FLOW_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
# The tree's own route at the end of the tree step (flow/scripts/top_tree_route.tcl) sets the
# router's layer ranges itself, since the flow passes them to the routing stages only.
export TOP_TREE_LAYERS = M6-M7
export TOP_SIGNAL_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export TOP_CLOCK_LAYERS = $(MIN_CLK_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
# The tree's own cells are SLVT, to shorten the insertion delay; the delay chains that balance it
# stay LVT.
export TOP_CLOCK_BUFFER = BUFx12f_ASAP7_75t_SL
export TOP_CLOCK_GATE = ICGx4_ASAP7_75t_SL
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL} -root_buf BUFx12f_ASAP7_75t_SL
# Hold is repaired to 5 ps. Path by path, the third routed top read hold at most 1.2 ps worse in
# flat timing than alone, and spent 12.1% of its area on hold buffers at a 15 ps margin.
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 10

# GDS
# The lanes' layout is merged from the routed lane.
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/ppu_lane/results/asap7/ppu_lane/base/6_final.gds

# ROUTING AND REPORTS
# Repair after global routing runs in the project's hook, which legalises with a wider window and
# frees the hold cells while timing is repaired.
export SKIP_INCREMENTAL_REPAIR = 1
# Design repair aims 20% inside the slew and capacitance limits: on the second routed top, repaired
# with global-route parasitics to the limits themselves, 257 pins ended over the 320 ps slew limit
# at SS with the extracted parasitics, most of them between 320 and 400 ps.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_grt_repair.tcl
# The H-tree's nets and the free branch's copies of them get the tree builder's spacing rule
# before detailed routing, so that no signal wire runs on the next track beside them.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_route_pre.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_route_post.tcl
export SKIP_REPORT_METRICS = 1
