# Writes the lane's views for the top from the routed lane, or from the stage that ABSTRACT_SOURCE
# names, one corner a session: with several corners loaded, every view took the slow corner's
# clock-to-output. The SDC has no driving cells, which write_timing_model would otherwise count
# into every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage [expr {[env_var_exists_and_non_empty ABSTRACT_SOURCE] ? $::env(ABSTRACT_SOURCE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$stage.odb
set routed [expr {$stage eq "6_final"}]
set ::clock_tree_built $routed
read_sdc $::env(ABSTRACT_SDC)
if {$routed} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl

# A placed lane has no clock tree and no wires, so its views keep ideal clocks and placement
# parasitics. They serve CI's early run of the top only.
set corner $::env(CORNERS)
if {$routed} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}

file mkdir $::env(LANE_VIEWS)
write_timing_model -scene $corner -library_name ppu_lane_$corner -cell_name ppu_lane \
  $::env(LANE_VIEWS)/ppu_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(LANE_VIEWS)/ppu_lane.lef
}

# PORT REGISTER LATENCY
# The top balances its spine registers to the mean clock arrival at the lane's port registers,
# counted from the lane's clk pin. Without a clock tree there is none to count.
if {!$routed} {
  exit
}
set port_registers {}
foreach cell [concat \
  [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells -flat] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]] {
  dict set port_registers [get_full_name $cell] 1
}
set sum 0.0
set count 0
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  set cell [sta::get_full_name [$pin instance]]
  if {![dict exists $port_registers $cell]} continue
  set sum [expr {$sum + [dict get $corners $corner]}]
  incr count
}
if {$count == 0} {
  error "no port registers found"
}
set latency [expr {$sum / $count * 1e12}]
set file [open $::env(LANE_VIEWS)/ppu_lane_$corner.latency w]
puts $file [format "port_register_latency_ps %.1f" $latency]
puts $file "port_registers $count"
close $file
puts [format "abstract: %d port registers, mean clock arrival %.1f ps at %s" $count $latency $corner]
