# Reads one of the level's SDC files on its placed database in a fresh session and fails on a name
# that matches nothing, on an error while reading, and on what check_setup finds (unconstrained
# endpoints, unclocked registers, loops). It then reports slack at each corner with placement
# parasitics, and the worst paths by start and end point.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set sdc $::env(CHECK_SDC)
set mode [lindex [split [file tail $sdc] .] 1]
set failures {}

# READING
sta::redirect_string_begin
set stopped [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
if {$stopped} {
  lappend failures "$sdc stops: $error"
}
puts $messages
foreach line [split $messages \n] {
  if {[regexp {WARNING STA-[0-9]+\].*not found} $line]} {
    lappend failures "$sdc: $line"
  }
}

# COMPLETENESS
if {![check_setup -verbose]} {
  lappend failures "$sdc: check_setup finds unconstrained or unclocked paths"
}

# SLACK
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_timing_$mode.rpt
set file [open $report w]
foreach name [sta::scenes] {
  set scene [sta::find_scene $name]
  set setup [sta::format_time [sta::worst_slack_scene $scene max] 1]
  set total [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1]
  set hold [sta::format_time [sta::worst_slack_scene $scene min] 1]
  set line "$mode $name: setup WNS $setup ps, TNS $total ps, hold WNS $hold ps"
  puts $file $line
  puts $line
}
close $file
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
puts "timing report: $report"

# VERDICT
if {[llength $failures]} {
  foreach message $failures {
    puts "FAIL: $message"
  }
  exit 1
}
puts "constraints check: $sdc passes"
