# Settings of the clock tree, routing and finishing stages. The flow reads this file from the
# clock tree on; it includes the lane's config.mk, so that a change here reruns only the stages
# that read it.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CLOCK TREE
# LVT buffers only (the first Vt of the synthesis list), built with the M5 clock RC. The SRAM clock
# pins are held off the tree while it is built and hung on it about 50 ps ahead of the registers.
# Timing is repaired in the hook, after the SDC is read again with the tree in place, so that the
# port budgets count from the registers' mean arrival.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/lane_cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/lane_cts_post.tcl
export FLOW_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L
# Hold inside the lane reads 4 to 6 ps worse in flat timing than alone, so repair leaves 15 ps.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 10

# ROUTING
export SKIP_REPORT_METRICS = 1
