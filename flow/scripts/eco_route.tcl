# ECO ROUTING
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc
set_propagated_clock [all_clocks]
source [file dirname [info script]]/eco_procs.tcl

set start [clock seconds]
set block [ord::get_db_block]
set routed {}
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} {
    lappend routed [$net getName]
  }
}
puts "eco: [llength $routed] nets to route"

set_thread_count $::env(NUM_CORES)
eco_detailed_route $block $routed
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_4_eco.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: routing took [expr {[clock seconds] - $start}] s, peak memory [eco_peak_memory] MB"

# RESULT
# Extraction reorders the wires, so it comes after the database is written.
eco_extract $::env(OBJECTS_DIR)/eco_after.spef
eco_read_spef $::env(OBJECTS_DIR)/eco_after.spef
eco_violations after
