# ECO ON THE ROUTED LEVEL
# Repair of slew, capacitance and hold with the routed level's own extracted parasitics. The
# repairs of the earlier stages saw placement and global-route estimates only: the first routed
# lane had 24 to 40 pins over the 320 ps Liberty slew limit, the first routed top 45 to 180, and
# 37 of the top's scan hops missed hold at FF by up to 12.7 ps. Only new and resized cells move,
# and only the nets whose pins changed or moved are routed again.
#
# NOT PART OF THE BUILD: make runs no stage with this script. Two trials on the routed lane
# (runs/eco_trials.rst) found the 40 slew violations and added 57 buffers, but the detailed
# routing that followed worked over the whole lane, with guides for every net, not only the 112
# changed ones: the first trial was killed for memory at 26 GB, the second stopped at 40% of its
# first pass with 811,501 violations, and the third, with the route stage's guides read first
# (ECO_GUIDES), still read guides for every net. The fourth routed the whole lane again
# (ECO_REROUTE_ALL) and ended with 41 slew and 12 capacitance violations, since the repair sized its
# new buffers without parasitics for their nets. It stays here for the next attempt.
#
# Reads 5_route.odb, writes 6_1_fill.odb for the flow's final report. ECO_HOLD_MARGIN (ps) is the
# hold margin of the repair; ECO_SETUP_MARGIN (ps) the setup margin.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
# The global route's guides of the routed database, so that the incremental global route below
# changes only the nets that the repair touches.
if {[info exists ::env(ECO_GUIDES)]} {
  read_guides $::env(ECO_GUIDES)
}

proc eco_extract {tag} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/eco_$tag.spef
  read_spef $::env(OBJECTS_DIR)/eco_$tag.spef
}

# The nets' pins, with their cells, masters and places: a net whose entry changes is rerouted.
proc eco_net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set entry {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entry [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $entry]
  }
  return $pins
}

proc eco_violations {tag} {
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts "eco $tag: $slew slew violations, $cap capacitance violations"
  report_check_types -max_slew -max_capacitance -violators
  report_worst_slack -max
  report_worst_slack -min
  return [list $slew $cap]
}

eco_extract before
set before [eco_violations before]

set block [ord::get_db_block]
remove_fillers
set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [[$inst getMaster] getName]
}
set old_pins [eco_net_pins]

global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10 -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Cells that kept their master stay where they are while the new and resized cells are legalised.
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

set new_pins [eco_net_pins]
set rerouted 0
dict for {name entry} $new_pins {
  if {[dict exists $old_pins $name] && [dict get $old_pins $name] eq $entry} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $old_cells]}] cells added, $rerouted nets to route again"
global_route -end_incremental -allow_congestion
# ECO_REROUTE_ALL: every signal wire is destroyed, and the whole level is routed again from the
# global route's guides.
if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: wires of $destroyed nets destroyed"
}

set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

eco_extract after
set after [eco_violations after]
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: slew violations [lindex $before 0] -> [lindex $after 0], capacitance [lindex $before 1] -> [lindex $after 1]"
