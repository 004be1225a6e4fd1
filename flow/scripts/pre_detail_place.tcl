# HOLD ROOM
# The half-density strips beside the fakeram pins only steer global placement. The detailed placer
# takes any partial blockage as a hard one, so they are dropped before it runs and the room stays
# free for hold buffers.
set released 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
puts "hold room: released $released strips"

# SUPPLY
# Port buffers, scan buffers and repair buffers arrive after the grid, so they are joined here.
global_connect
