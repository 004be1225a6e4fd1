set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set channel $::env(TOP_LANE_CHANNEL)
set spine $::env(TOP_SPINE)

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ppu_lane"} {
    lappend lanes $inst
  }
}
if {[llength $lanes] != 8} {
  error "expected 8 lanes, found [llength $lanes]"
}
set master [[lindex $lanes 0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# The block of lanes is centred in the core.
set left [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu - (4 * $width + 3 * $channel) / 2.0}]
set lower [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu - $height - $spine / 2.0}]
set upper [expr {$lower + $height + $spine}]

# LANES
# Column c holds lane c in the upper row, as drawn, and lane 7 - c in the lower row, mirrored about
# the x axis so that its spine edge faces the spine too.
foreach lane $lanes {
  if {![regexp {u_lane([0-7])$} [$lane getName] -> number]} {
    error "no lane number in [$lane getName]"
  }
  if {$number < 4} {
    set column $number
    set y $upper
    set orientation R0
  } else {
    set column [expr {7 - $number}]
    set y $lower
    set orientation MX
  }
  set x [expr {$left + $column * ($width + $channel)}]
  place_macro -macro_name [$lane getName] -location [list $x $y] -orientation $orientation
  $lane setPlacementStatus FIRM
}

# CHANNELS
# The channels between the lanes keep their rows, but only the top end of the middle one takes
# cells: the first buffer of the clock trunk, beside the pin above it. Everything else stays in the
# spine, as before.
set window [expr {$::env(TOP_CLOCK_WINDOW) * $dbu}]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
for {set column 0} {$column < 3} {incr column} {
  set west [expr {round(($left + ($column + 1) * $width + $column * $channel) * $dbu)}]
  set east [expr {round(($left + ($column + 1) * ($width + $channel)) * $dbu)}]
  foreach {bottom top} [list [$core yMin] [expr {round($lower * $dbu + $height * $dbu)}] \
    [expr {round($upper * $dbu)}] [$core yMax]] {
    if {$west < $middle_x && $east > $middle_x && $top == [$core yMax]} {
      set top [expr {$top - $window}]
    }
    odb::dbBlockage_create $block $west $bottom $east $top
  }
}
