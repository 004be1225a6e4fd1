# REPAIR AFTER GLOBAL ROUTE, TOP
# The shared repair step (grt_repair.tcl), with the hold cells free only while timing is repaired.
set top_grt_scripts [file dirname [info script]]
source $top_grt_scripts/hold_cells.tcl
rename repair_timing_helper repair_timing_helper_of_flow
proc repair_timing_helper {args} {
  set cells [hold_cells]
  unset_dont_use $cells
  set code [catch {repair_timing_helper_of_flow {*}$args} result options]
  set_dont_use $cells
  return -options $options $result
}
# SCAN HOPS
# The flow times the scan hops into SI at the functional period, while sign-off holds scan_en at 0
# in func and judges them against the 10 ns shift clock. Setup repair after global route ran back
# and forth on u_input.skid_data[53]/SI and stopped in the incremental global route (GRT-0228,
# edge usage 65535), so their setup is left out of repair here; their hold is still repaired.
set_false_path -setup -to [get_pins */SI]

set code [catch {source $top_grt_scripts/grt_repair.tcl} result options]
rename repair_timing_helper {}
rename repair_timing_helper_of_flow repair_timing_helper
return -options $options $result
