# Clock arrival after the top's tree step (placement parasitics and the M6 clock RC) or after global
# routing (the router's routes), at the slow corner, midway between early and late (the arrival helper of the sign-off SDC): the top's
# registers (count, earliest, mean, latest), those behind far-leaf buffers, and each lane's clk pin
# with the lanes' port-register latency from their views added. Reads 4_cts.odb or 5_1_grt.odb of
# the results folder given (TOP_CLOCK_SUMMARY_STAGE cts or grt).
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(TOP_CLOCK_SUMMARY_STAGE)
if {$stage eq "cts"} {
  load_design 4_cts.odb 4_cts.sdc
} elseif {$stage eq "grt"} {
  load_design 5_1_grt.odb 5_1_grt.sdc
} else {
  error "stage $stage is neither cts nor grt"
}
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
if {$stage eq "cts"} {
  set_wire_rc -clock -layer M6
  estimate_parasitics -placement
} else {
  # A top whose tree was routed at the tree step keeps no guides on the tree's nets; the stage
  # writes its last global routes, tree included, to a segment file.
  set segments [file join $::env(RESULTS_DIR) 5_1_grt.segs]
  if {[file isfile $segments]} {
    read_global_route_segments $segments
  }
  if {![grt::have_routes]} {
    error "5_1_grt.odb holds no global route"
  }
  estimate_parasitics -global_routing
}
set block [ord::get_db_block]

set file [open $::env(LANE_VIEWS)/ppu_lane_slow.latency]
if {![regexp {port_register_latency_ps ([0-9.]+)} [read $file] -> lane_latency]} {
  error "no port register latency in $::env(LANE_VIEWS)/ppu_lane_slow.latency"
}
close $file

proc summary {label values} {
  if {![llength $values]} {
    error "no clock pin in $label"
  }
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  puts [format "SUMMARY %s %d earliest %.1f mean %.1f latest %.1f" $label [llength $values] \
    [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

set all {}
set far {}
set near {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  set arrival [expr {[dict get $corners slow] * 1e12}]
  lappend all $arrival
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {[string match far_leaf_* [$net getName]]} {
    lappend far $arrival
  } else {
    lappend near $arrival
  }
}
summary "top registers" $all
summary "top registers behind far-leaf buffers" $far
summary "other top registers" $near
set lanes {}
for {set lane 0} {$lane < 8} {incr lane} {
  set found [::clock_arrival::at_vertex [lindex [[sta::find_pin u_lane$lane/clk] vertices] 0] rise]
  lappend lanes [expr {[dict get $found clk slow] * 1e12 + $lane_latency}]
}
summary "lane port registers (pin + $lane_latency)" $lanes
