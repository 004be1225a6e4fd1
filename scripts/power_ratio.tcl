# LIBRARIES AND NETLISTS
foreach library $::env(POWER_LIBRARIES) {
  read_liberty $library
}
read_verilog $::env(POWER_LANE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design volcano_ppu

# The lanes by their cell, since the top's tap cells are named after the lanes beside them.
set lanes [get_cells -filter "ref_name == ppu_lane" u_lane*]
if {[llength $lanes] != 8} {
  error "the top holds [llength $lanes] lanes, not 8"
}

# CLOCK
set_cmd_units -time ns
create_clock -name clk -period $::env(POWER_PERIOD_NS) [get_ports clk]

# PARASITICS
# Without them the loads are pin capacitances alone and the clocks ideal.
if {$::env(POWER_TOP_SPEF) ne "none"} {
  read_spef $::env(POWER_TOP_SPEF)
  set_propagated_clock [all_clocks]
}
if {$::env(POWER_LANE_SPEF) ne "none"} {
  foreach lane $lanes {
    read_spef -path [get_full_name $lane] $::env(POWER_LANE_SPEF)
  }
}

# ACTIVITY
# Before the file is read every pin counts as unannotated, which gives the number of pins.
report_activity_annotation > $::env(POWER_OUT)_pins.txt
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation -report_unannotated > $::env(POWER_OUT)_unannotated.txt

# POWER
report_power -format json -digits 6 > $::env(POWER_OUT).json
report_power -digits 4
