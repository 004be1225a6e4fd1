# Writes the lane's views for the top from the routed lane, one corner a session: with several
# corners loaded, every view took the slow corner's clock-to-output. The SDC has no driving cells,
# which write_timing_model would otherwise count into every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set corner $::env(CORNERS)
read_spef $::env(RESULTS_DIR)/6_final.spef

file mkdir $::env(LANE_VIEWS)
write_timing_model -scene $corner -library_name ppu_lane_$corner -cell_name ppu_lane \
  $::env(LANE_VIEWS)/ppu_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(LANE_VIEWS)/ppu_lane.lef
}

# PORT REGISTER LATENCY
# The top balances its spine registers to the mean clock arrival at the lane's port registers,
# counted from the lane's clk pin.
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
