# Views of the routed top for chip integration, one corner a session as for the lane. The SDC has
# no driving cells, and the lanes are timed through their own Liberty of the same corner.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_ODB)
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set corner $::env(CORNERS)
read_spef $::env(VIEWS_SPEF)

set views $::env(VIEWS_DIR)
set name $::env(VIEWS_CORNER)
file mkdir $views
set started [clock seconds]
write_timing_model -scene $corner -library_name volcano_ppu_$corner -cell_name volcano_ppu \
  $views/volcano_ppu_$name.lib
puts "abstract: timing model at $corner in [expr {[clock seconds] - $started}] s"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/volcano_ppu.lef
}

# PORT REGISTER LATENCY
# Mean clock arrival at the registers next to the ports, counted from the clk port. The lanes are
# left out: their own file gives the arrival inside them.
set port_registers {}
foreach cell [concat \
  [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells -flat] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]] {
  dict set port_registers [get_full_name $cell] 1
}
set sum 0.0
set count 0
dict for {pin corners} [dict get [::clock_arrival::latencies ppu_lane] clk] {
  set cell [sta::get_full_name [$pin instance]]
  if {![dict exists $port_registers $cell]} continue
  set sum [expr {$sum + [dict get $corners $corner]}]
  incr count
}
if {$count == 0} {
  error "no port registers found"
}
set latency [expr {$sum / $count * 1e12}]
set file [open $views/volcano_ppu_$name.latency w]
puts $file [format "port_register_latency_ps %.1f" $latency]
puts $file "port_registers $count"
close $file
puts [format "abstract: %d port registers, mean clock arrival %.1f ps at %s" $count $latency $corner]
