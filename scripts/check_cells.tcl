set HOLD_LIMIT 10.0
set SLVT_LIMIT 28.0
set failures 0

proc open_block {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "$variable names no database"
  }
  set path $::env($variable)
  if {![file isfile $path]} {
    error "database $path is missing"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
    error "database $path holds no block"
  }
  return [[$db getChip] getBlock]
}

# Taps, end caps, fillers and decaps carry no logic, and neither do antenna diodes.
proc physical_only {master} {
  return [regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP)} [$master getType]]
}

# Cells put in for hold. The flow's hold repair (at the tree step and at global route) names its
# buffers hold<N>, and the routed hold ECO (flow/scripts/eco_hold.tcl) names its delay cells
# eco_hold_<N>; later resizing keeps both names. Both count towards the hold-buffer area.
proc hold_kind {inst} {
  set name [$inst getName]
  if {[regexp {(^|/)hold[0-9]+$} $name]} {
    return repair
  }
  if {[regexp {(^|/)eco_hold_[0-9]+$} $name]} {
    return eco
  }
  return ""
}

proc hold_buffer {inst} {
  return [expr {[hold_kind $inst] ne ""}]
}

proc judge {name figure limit pass reason} {
  puts "FIGURE $name $figure (limit $limit)"
  if {$pass} {
    puts "PASS $name"
  } else {
    puts "FAIL $name: $reason"
    incr ::failures
  }
}

# CELL COUNTS
# Logic cells only: macros and physical-only cells stay out of every count and area.
proc tally {block} {
  set counts [dict create cells 0 slvt 0 area 0.0 hold 0 hold_area 0.0 eco_hold 0 eco_hold_area 0.0 \
    lanes 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "ppu_lane"} {
      dict incr counts lanes
    }
    if {[$master isBlock] || [physical_only $master]} continue
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      dict incr counts slvt
    }
    if {[hold_buffer $inst]} {
      dict incr counts hold
      dict set counts hold_area [expr {[dict get $counts hold_area] + $area}]
      if {[hold_kind $inst] eq "eco"} {
        dict incr counts eco_hold
        dict set counts eco_hold_area [expr {[dict get $counts eco_hold_area] + $area}]
      }
    }
  }
  return $counts
}

proc square_microns {block area} {
  return [expr {$area / pow([$block getDbUnitsPerMicron], 2)}]
}

# BAD INPUTS
# With CHECK_SPOIL set, the database in CHECK_SPOIL_ODB is damaged and written to CHECK_SPOIL_OUT,
# and nothing is checked. slvt swaps logic cells to their SLVT twins until 35% of them are SLVT.
# hold renames logic cells hold<N>, and eco_hold renames them eco_hold_<N>, until the hold cells
# make 12% of the standard-cell area.
if {[info exists ::env(CHECK_SPOIL)] && $::env(CHECK_SPOIL) ne ""} {
  if {$::env(CHECK_SPOIL) ni {slvt hold eco_hold}} {
    error "CHECK_SPOIL $::env(CHECK_SPOIL) is none of slvt, hold and eco_hold"
  }
  set block [open_block CHECK_SPOIL_ODB]
  set db [$block getDataBase]
  set counts [tally $block]
  set cells [dict get $counts cells]
  set area [dict get $counts area]
  set slvt [dict get $counts slvt]
  set hold_area [dict get $counts hold_area]
  set serial 900000
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} continue
    switch $::env(CHECK_SPOIL) {
      slvt {
        if {$slvt >= 0.35 * $cells} break
        if {![regsub {_ASAP7_75t_(L|R)$} [$master getName] {_ASAP7_75t_SL} twin]} continue
        set faster [$db findMaster $twin]
        if {$faster ne "NULL" && [$inst swapMaster $faster]} {
          incr slvt
        }
      }
      hold - eco_hold {
        if {$hold_area >= 0.12 * $area} break
        if {[hold_buffer $inst]} continue
        set prefix [expr {$::env(CHECK_SPOIL) eq "hold" ? "hold" : "eco_hold_"}]
        while {[$block findInst $prefix$serial] ne "NULL"} {
          incr serial
        }
        $inst rename $prefix$serial
        set hold_area [expr {$hold_area + [$master getWidth] * double([$master getHeight])}]
      }
    }
  }
  odb::write_db $db $::env(CHECK_SPOIL_OUT)
  puts [format "spoiled: %d of %d cells SLVT, hold buffers %.1f%% of %.1f um2" $slvt $cells \
    [expr {100.0 * $hold_area / $area}] [square_microns $block $area]]
  puts "spoiled: written to $::env(CHECK_SPOIL_OUT)"
  exit 0
}

# LEVELS
set lane [open_block CHECK_LANE_ODB]
set top [open_block CHECK_TOP_ODB]
set lane_counts [tally $lane]
set top_counts [tally $top]

foreach level {lane top} {
  set block [set $level]
  set counts [set ${level}_counts]
  set cells [dict get $counts cells]
  set area [dict get $counts area]
  puts [format "%s: %s, %d logic cells of %.1f um2, %d SLVT, %d hold cells of %.1f um2\
    (of them %d routed ECO cells of %.1f um2)" \
    $level [$block getName] $cells [square_microns $block $area] [dict get $counts slvt] \
    [dict get $counts hold] [square_microns $block [dict get $counts hold_area]] \
    [dict get $counts eco_hold] [square_microns $block [dict get $counts eco_hold_area]]]
  if {$cells == 0} {
    puts "FAIL ${level}_cells: the database holds no logic cells"
    incr failures
    continue
  }

  # HOLD BUFFERS
  # A database without a single hold buffer predates hold repair, so it fails.
  set share [expr {100.0 * [dict get $counts hold_area] / $area}]
  if {[dict get $counts hold] == 0} {
    judge ${level}_hold_buffer_area_pct [format %.1f $share] [format %g $HOLD_LIMIT] 0 \
      "no hold cells (hold<N>, eco_hold_<N>) in the database, so hold repair has not run on it"
  } else {
    judge ${level}_hold_buffer_area_pct [format %.1f $share] [format %g $HOLD_LIMIT] \
      [expr {$share < $HOLD_LIMIT}] [format "%.1f%% of the standard-cell area is at or above %g%%" \
      $share $HOLD_LIMIT]
  }

  # SLVT SHARE
  set share [expr {100.0 * [dict get $counts slvt] / $cells}]
  judge ${level}_slvt_cell_pct [format %.1f $share] [format %g $SLVT_LIMIT] \
    [expr {$share <= $SLVT_LIMIT}] [format "%.1f%% of the logic cells are SLVT, above %g%%" \
    $share $SLVT_LIMIT]
}

# WHOLE BLOCK
# Each of the eight ppu_lane instances of the top counts as one copy of the lane database.
set copies [dict get $top_counts lanes]
if {$copies != 8} {
  puts "FAIL all_slvt_cell_pct: the top holds $copies ppu_lane instances, not 8"
  incr failures
} else {
  set cells [expr {[dict get $top_counts cells] + $copies * [dict get $lane_counts cells]}]
  set slvt [expr {[dict get $top_counts slvt] + $copies * [dict get $lane_counts slvt]}]
  set share [expr {100.0 * $slvt / max($cells, 1)}]
  puts "all: top and $copies lanes, $cells logic cells, $slvt SLVT"
  judge all_slvt_cell_pct [format %.1f $share] [format %g $SLVT_LIMIT] \
    [expr {$cells > 0 && $share <= $SLVT_LIMIT}] \
    [format "%.1f%% of the logic cells are SLVT, above %g%%" $share $SLVT_LIMIT]
}

# VERDICT
if {$failures} {
  puts "cell check: $failures failures"
  exit 1
}
puts "cell check: passes"
