# Settings of the routing and finishing stages of the lane, on top of the clock tree's.
include $(dir $(lastword $(MAKEFILE_LIST)))backend.mk

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/lane_grt_layers.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 20 -congestion_report_iter_step 5 -verbose

# Repair at global route runs in a hook of its own (grt_repair.tcl), which legalises with a wider
# window than the flow's step.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_repair.tcl
