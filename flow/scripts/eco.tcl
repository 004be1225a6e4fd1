# ECO ON THE ROUTED LEVEL
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set eco_scripts [file dirname [info script]]
source $eco_scripts/eco_procs.tcl

set start [clock seconds]
set block [ord::get_db_block]
eco_read_spef $::env(ECO_SPEF)
set before [eco_violations before]

# REPAIR
# The nets that repair changes or creates get global-route parasitics from the incremental global
# route, every other net keeps the extracted ones read over the estimate.
remove_fillers
set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [[$inst getMaster] getName]
}
set old_pins [eco_net_pins $block]

# Edits of the level's own come first, on the extracted parasitics alone: cells swapped with
# replace_cell once the estimate is made leave it behind the netlist, and repair then stops with
# EST-0104.
source_env_var_if_exists ECO_EDITS_TCL

global_route -start_incremental
estimate_parasitics -global_routing
eco_read_spef $::env(ECO_SPEF)
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
if {[env_var_equals ECO_HOLD_CELLS 1]} {
  source $eco_scripts/hold_cells.tcl
  unset_dont_use [hold_cells]
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
set_dont_use $::env(DONT_USE_CELLS)
eco_violations repaired

# Only new and resized cells move while they are legalised.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_cells $name] && [dict get $old_cells $name] eq [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {200 40}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -allow_congestion

# NETS TO ROUTE
# The routed database keeps the global route's guides of every net. The detailed router reads
# them all, track-assigns every guide and adds the result to the nets' wires, and a net whose
# guides the incremental global route moved then has two routes that it may not rip up. Guides
# therefore stay only on the nets to be routed again, and the router can neither assign nor rip up
# a net that keeps its wire.
set routed [eco_prepare_routes $block $old_pins [eco_net_pins $block]]
puts "eco: [expr {[llength [$block getInsts]] - [dict size $old_cells]}] cells added,\
  [llength $routed] nets to route again"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/5_4_eco.sdc
puts "eco: [expr {[clock seconds] - $start}] s, peak memory [eco_peak_memory] MB"
