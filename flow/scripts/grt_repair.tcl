# REPAIR AFTER GLOBAL ROUTE
# The flow's own repair step legalises with the default displacement, and failed on two buffers
# that repair had put over the tile banks, more than 100 rows from a free site. The same repair
# runs here with a wider window, and only the nets it changed are routed again.
set displacement {2000 600}

global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
detailed_placement -max_displacement $displacement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

global_route -start_incremental
estimate_parasitics -global_routing
repair_timing_helper
detailed_placement -max_displacement $displacement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
