source [file join [file dirname [info script]] edge_pins.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

# WEST END
# Point input, reset and scan, on M4 where the spine meets the west edge.
edge_pins::place [edge_pins::ports {
  rst_n pt_in_valid pt_in_ready pt_in_cfg pt_in_data* scan_en scan_in* scan_out*
}] west M4 [list [expr {$middle - 18}] [expr {$middle + 18}]]

# EAST END
# Feature input, tile request and result. They are too many for the spine's width on M4, so they
# go on M6 over the lanes' ends, centred on the spine.
edge_pins::place [edge_pins::ports {
  feat_in_valid feat_in_data* treq_valid treq_ready treq_cam* treq_tile_x* treq_tile_y*
  res_out_valid res_out_ready res_out_data*
}] east M6 [list [expr {$middle - 120}] [expr {$middle + 120}]]

# CLOCK
# Over the middle channel, whose top end has rows for the trunk's first buffer (top_lanes.tcl).
edge_pins::place clk north M7

edge_pins::check_all_placed
