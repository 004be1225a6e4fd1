source [file join [file dirname [info script]] edge_pins.tcl]

# Pins take M5 on the south and north edges and M4 on the west and east edges.
proc pin_layer {side} {
  return [expr {$side in {south north} ? "M5" : "M4"}]
}

# SPINE EDGE
# West to east in the order of the spine's buses, with the clock and reset at the middle.
set spine [edge_pins::ports {
  pt_valid pt_second pt_flush pt_data* pt_credit
  fill_valid fill_data*
  tile_req_valid tile_req_x* tile_req_y*
  res_valid res_data* res_credit
  busy
  scan_en scan_in* scan_out*
}]
set middle [expr {[llength $spine] / 2}]
set spine [linsert $spine $middle clk rst_n]
set side $::env(LANE_SPINE_EDGE)
edge_pins::place $spine $side [pin_layer $side]

# CHAIN EDGES
set side $::env(LANE_CHAIN_IN_EDGE)
edge_pins::place [edge_pins::ports {cfg_in_valid cfg_in_data*}] $side [pin_layer $side]
set side $::env(LANE_CHAIN_OUT_EDGE)
edge_pins::place [edge_pins::ports {cfg_out_valid cfg_out_data*}] $side [pin_layer $side]

edge_pins::check_all_placed
