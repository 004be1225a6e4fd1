# Clock arrival at the lane's registers, SRAMs left out (count, min, mean, max), and at each SRAM clock pin after the
# tree step, at the slow corner with placement parasitics and the M5 clock RC, midway between early
# and late (the arrival helper of the sign-off SDC). Reads 4_1_cts.odb of the results folder given.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set values {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] { lappend values [expr {[dict get $corners slow]*1e12}] }
set values [lsort -real $values]
set n [llength $values]
if {$n == 0} {
  error "no register clock pin has an arrival of clk"
}
set sum 0.0; foreach v $values { set sum [expr {$sum+$v}] }
set mean [expr {$sum/$n}]
puts [format "SUMMARY registers %d min %.1f mean %.1f max %.1f spread %.1f" $n [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end]-[lindex $values 0]}]]
set srams 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr srams
  set pin [sta::find_pin [$inst getName]/clk]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set a [expr {[dict get $found clk slow]*1e12}]
  puts [format "SUMMARY sram %s %.1f (%.1f before the mean)" [$inst getName] $a [expr {$mean-$a}]]
}
if {$srams != 10} {
  error "expected the lane's 10 SRAMs, found $srams"
}
