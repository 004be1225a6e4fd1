# Writes the lane's views for the top from the placed lane, one corner a session: with several
# corners loaded, every view took the slow corner's clock-to-output. The SDC has no driving cells,
# which write_timing_model would otherwise count into every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set corner $::env(CORNERS)
file mkdir $::env(LANE_VIEWS)
write_timing_model -scene $corner -library_name ppu_lane_$corner -cell_name ppu_lane \
  $::env(LANE_VIEWS)/ppu_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(LANE_VIEWS)/ppu_lane.lef
}
