set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set channel $::env(LANE_BANK_CHANNEL)
set row_gap $::env(LANE_BANK_ROW_GAP)

# Macro rows go on the M4 track pitch so that the left-edge pins of every bank sit on a track.
set track 0.048
proc down_to {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc master_size {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# TILE BANKS
# Each bank name carries its set and its parity, in that order, as generate indices.
set banks [instances_of fakeram7_64x256]
if {[llength $banks] != 8} {
  error "expected 8 tile banks, found [llength $banks]"
}
lassign [master_size [[lindex $banks 0] getMaster]] bank_width bank_height

foreach bank $banks {
  set indices [regexp -all -inline {\[([0-9]+)\\?\]} [$bank getName]]
  if {[llength $indices] != 4} {
    error "no set and parity in [$bank getName]"
  }
  set set [lindex $indices 1]
  set parity [lindex $indices 3]

  # Parities 0 and 1 take the west and east columns of the north row, 2 and 3 the row below, a
  # gap of LANE_BANK_ROW_GAP lower.
  set column [expr {$parity % 2}]
  set row [expr {$parity / 2}]
  if {$column == 0} {
    set pair_left $core_left
  } else {
    set pair_left [expr {$core_right - 2 * $bank_width - $channel}]
  }

  # Set 0 stands west of the channel and is mirrored so that its pins face set 1.
  if {$set == 0} {
    set x $pair_left
    set orientation MY
  } else {
    set x [expr {$pair_left + $bank_width + $channel}]
    set orientation R0
  }
  set y [down_to [expr {$core_top - ($row + 1) * $bank_height - $row * $row_gap}] $track]
  place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orientation
}

# POINT MEMORIES
# Staging and sorted memory face each other across a channel at the middle of the lane, hung from
# the lower bank row so that no short rows are left above them.
set memories [instances_of fakeram_256x64]
if {[llength $memories] != 2} {
  error "expected 2 point memories, found [llength $memories]"
}
lassign [master_size [[lindex $memories 0] getMaster]] memory_width memory_height
set middle [expr {($core_left + $core_right) / 2.0}]
set lowest_bank [tcl::mathfunc::min {*}[lmap bank $banks {[$bank getBBox] yMin}]]
set y [down_to [expr {$lowest_bank / double($dbu) - $memory_height}] $track]

place_macro -macro_name [[lindex $memories 0] getName] \
  -location [list [expr {$middle - $channel / 2.0 - $memory_width}] $y] -orientation MY
place_macro -macro_name [[lindex $memories 1] getName] \
  -location [list [expr {$middle + $channel / 2.0}] $y] -orientation R0

foreach inst [concat $banks $memories] {
  $inst setPlacementStatus FIRM
}

# HOLD BUFFER ROOM
# Every fakeram input takes about five hold buffers at the fast corner. A strip along each pin edge
# is held at half density so that they find room beside the macro.
set buffer [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)]
set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight] / double($dbu * $dbu)}]
set halo_x $::env(MACRO_ROWS_HALO_X)
foreach inst [concat $banks $memories] {
  set inputs 0
  foreach term [[$inst getMaster] getMTerms] {
    if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set box [$inst getBBox]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu)}]
  set strip [expr {$inputs * 5 * $buffer_area / (($top - $bottom) * 0.5)}]
  if {[$inst getOrient] eq "MY"} {
    set edge [expr {[$box xMax] / double($dbu) + $halo_x}]
    set region [list $edge $bottom [expr {$edge + $strip}] $top]
  } else {
    set edge [expr {[$box xMin] / double($dbu) - $halo_x}]
    set region [list [expr {$edge - $strip}] $bottom $edge $top]
  }
  create_blockage -region $region -max_density 50
  puts "hold room [$inst getName]: $inputs inputs, [format %.2f $strip] um at 50%"
}
