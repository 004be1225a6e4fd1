set LAYERS {M4 M5 M6 M7}
set BAND_DEPTH 20.0
set TREE_PATTERNS {column_tree_* column_tap_*_clk}

proc fail {reason} {
  puts "FAIL spine_tracks: $reason"
  exit 1
}

foreach variable {SPINE_ODB SPINE_REPORT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
if {![file isfile $::env(SPINE_ODB)]} {
  fail "database $::env(SPINE_ODB) is missing"
}
read_db $::env(SPINE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} {
    set guided 1
    break
  }
}
if {!$guided} {
  fail "no routing guides in $::env(SPINE_ODB) (run global route first)"
}
set report [open $::env(SPINE_REPORT) w]

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc say {line} {
  puts $line
  puts $::report $line
}

# LANE ROWS
set die [$block getDieArea]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set upper {}
set lower {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match u_lane* [$inst getName]]} continue
  if {[[$inst getBBox] yMin] > $middle_y} {
    lappend upper $inst
  } else {
    lappend lower $inst
  }
}
if {[llength $upper] != 4 || [llength $lower] != 4} {
  fail "expected four lanes above and four below the spine, found [llength $upper] and [llength $lower]"
}

set spine_bottom [$die yMin]
set spine_top [$die yMax]
set lane_west [$die xMax]
set lane_east [$die xMin]
set lane_spans {}
foreach inst $upper {
  set box [$inst getBBox]
  set spine_top [expr {min($spine_top, [$box yMin])}]
  set lane_west [expr {min($lane_west, [$box xMin])}]
  set lane_east [expr {max($lane_east, [$box xMax])}]
  lappend lane_spans [list [$box xMin] [$box xMax]]
}
foreach inst $lower {
  set box [$inst getBBox]
  set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
}
if {$spine_top <= $spine_bottom} {
  fail "the lane rows overlap (lower row ends at [um $spine_bottom] um, upper row starts at [um $spine_top] um)"
}
set depth [expr {round($BAND_DEPTH * $dbu)}]

# Each region is a y range and the x spans whose GCell columns it takes.
set regions [list \
  spine [list $spine_bottom $spine_top [list [list $lane_west $lane_east]]] \
  upper_edge [list $spine_top [expr {$spine_top + $depth}] $lane_spans] \
  lower_edge [list [expr {$spine_bottom - $depth}] $spine_bottom $lane_spans]]

# GCELL COLUMNS
set grid [$block getGCellGrid]
if {$grid eq "NULL" || [$grid getNumGridPatternsX] == 0} {
  fail "the database has no GCell grid"
}
set gcell_x {}
for {set pattern 0} {$pattern < [$grid getNumGridPatternsX]} {incr pattern} {
  lassign [$grid getGridPatternX $pattern] origin count step
  for {set index 0} {$index < $count} {incr index} {
    lappend gcell_x [expr {$origin + $index * $step}]
  }
}
set gcell_x [lsort -integer -unique $gcell_x]
lappend gcell_x [$die xMax]
set gcell_y {}
for {set pattern 0} {$pattern < [$grid getNumGridPatternsY]} {incr pattern} {
  lassign [$grid getGridPatternY $pattern] origin count step
  for {set index 0} {$index < $count} {incr index} {
    lappend gcell_y [expr {$origin + $index * $step}]
  }
}
set gcell_y [lsort -integer -unique $gcell_y]
lappend gcell_y [$die yMax]
set column_count [expr {[llength $gcell_x] - 1}]

proc index_of {edges value} {
  set low 0
  set high [expr {[llength $edges] - 2}]
  while {$low < $high} {
    set probe [expr {($low + $high + 1) / 2}]
    if {[lindex $edges $probe] <= $value} {
      set low $probe
    } else {
      set high [expr {$probe - 1}]
    }
  }
  return $low
}

proc column_of {x} {
  return [index_of $::gcell_x $x]
}

proc row_of {y} {
  return [index_of $::gcell_y $y]
}

foreach {region limits} $regions {
  set columns($region) {}
  foreach span [lindex $limits 2] {
    lassign $span west east
    for {set column [column_of $west]} {$column < $column_count} {incr column} {
      set left [lindex $gcell_x $column]
      set right [lindex $gcell_x [expr {$column + 1}]]
      if {$left >= $east} break
      if {$left >= $west && $right <= $east} {
        lappend columns($region) $column
        set inside($region,$column) 1
      }
    }
  }
  if {[llength $columns($region)] == 0} {
    fail "no whole GCell column lies in the $region region"
  }
  lassign $limits bottom top
  set rows($region) {}
  for {set row [row_of $bottom]} {$row <= [row_of $top]} {incr row} {
    set centre [expr {([lindex $gcell_y $row] + [lindex $gcell_y [expr {$row + 1}]]) / 2}]
    if {$centre > $bottom && $centre < $top} {
      lappend rows($region) $row
      set inside_row($region,$row) 1
    }
  }
}

# TRACKS
proc track_list {track_grid horizontal} {
  set coordinates {}
  if {$horizontal} {
    set patterns [$track_grid getNumGridPatternsY]
  } else {
    set patterns [$track_grid getNumGridPatternsX]
  }
  for {set pattern 0} {$pattern < $patterns} {incr pattern} {
    if {$horizontal} {
      lassign [$track_grid getGridPatternY $pattern] origin count step
    } else {
      lassign [$track_grid getGridPatternX $pattern] origin count step
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend coordinates [expr {$origin + $index * $step}]
    }
  }
  return [lsort -integer -unique $coordinates]
}

foreach name $LAYERS {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    fail "the technology has no layer $name"
  }
  set track_grid [$block findTrackGrid $layer]
  if {$track_grid eq "NULL"} {
    fail "no routing tracks on $name"
  }
  set horizontal($name) [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks($name) [track_list $track_grid $horizontal($name)]
  set pitch($name) [$layer getPitch]
  set half_width($name) [expr {[$layer getWidth] / 2}]
}

# Horizontal layers take the tracks whose y lies inside the region, vertical layers those whose x
# lies inside the column.
foreach name $LAYERS {
  foreach {region limits} $regions {
    lassign $limits bottom top
    set total 0
    foreach column $columns($region) {
      if {$horizontal($name)} {
        set low $bottom
        set high $top
      } else {
        set low [lindex $gcell_x $column]
        set high [lindex $gcell_x [expr {$column + 1}]]
      }
      set crossing($name,$region,$column) {}
      foreach coordinate $tracks($name) {
        if {$coordinate > $low && $coordinate < $high} {
          lappend crossing($name,$region,$column) $coordinate
        }
      }
      incr total [llength $crossing($name,$region,$column)]
    }
    if {$total == 0} {
      fail "$name has no tracks in the $region region"
    }
  }
}

# BLOCKAGES
# A track is blocked in a column when a wire on it, at minimum width, would come closer to a
# shape than the layer's spacing for that shape's width anywhere in the column and region. Line
# ends are not spaced, so a lane's obstruction ending at the spine edge blocks no vertical track
# of the spine.
proc block_tracks {name x0 y0 x1 y1} {
  set layer [$::tech findLayer $name]
  set shape_width [expr {min($x1 - $x0, $y1 - $y0)}]
  set clearance [expr {[$layer getSpacing $shape_width 0] + $::half_width($name)}]
  if {$::horizontal($name)} {
    set y0 [expr {$y0 - $clearance}]
    set y1 [expr {$y1 + $clearance}]
  } else {
    set x0 [expr {$x0 - $clearance}]
    set x1 [expr {$x1 + $clearance}]
  }
  foreach {region limits} $::regions {
    lassign $limits bottom top
    if {$y1 <= $bottom || $y0 >= $top} continue
    set first [column_of [expr {max($x0, 0)}]]
    set last [column_of [expr {max($x1 - 1, 0)}]]
    for {set column $first} {$column <= $last} {incr column} {
      if {![info exists ::inside($region,$column)]} continue
      foreach coordinate $::crossing($name,$region,$column) {
        if {$::horizontal($name)} {
          set hit [expr {$coordinate > $y0 && $coordinate < $y1}]
        } else {
          set hit [expr {$coordinate > $x0 && $coordinate < $x1}]
        }
        if {$hit && ![info exists ::blocked($name,$region,$column,$coordinate)]} {
          set ::blocked($name,$region,$column,$coordinate) 1
          incr ::blocked_count($name,$region,$column)
        }
      }
    }
  }
}

# Special nets: wires, and the metal of every via in them.
set region_bottom [expr {$spine_bottom - $depth}]
set region_top [expr {$spine_top + $depth}]
set grid_shapes 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape yMax] < $region_bottom || [$shape yMin] > $region_top} continue
      if {[$shape isVia]} {
        set via [$shape getBlockVia]
        if {$via eq "NULL"} {
          set via [$shape getTechVia]
        }
        lassign [$shape getViaXY] via_x via_y
        foreach box [$via getBoxes] {
          set name [[$box getTechLayer] getName]
          if {[lsearch -exact $LAYERS $name] < 0} continue
          block_tracks $name [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] \
            [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]
          incr grid_shapes
        }
      } else {
        set name [[$shape getTechLayer] getName]
        if {[lsearch -exact $LAYERS $name] < 0} continue
        block_tracks $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        incr grid_shapes
      }
    }
  }
}
array set grid_blocked [array get blocked_count]

# Obstructions of the block and of placed masters (the lanes' abstracts).
set obstruction_shapes 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set name [[$box getTechLayer] getName]
  if {[lsearch -exact $LAYERS $name] < 0} continue
  block_tracks $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  incr obstruction_shapes
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![info exists master_obstructions($master_name)]} {
    set master_obstructions($master_name) {}
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [lsearch -exact $LAYERS [$layer getName]] < 0} continue
      lappend master_obstructions($master_name) \
        [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $master_obstructions($master_name)] == 0} continue
  set bbox [$inst getBBox]
  lassign [$master getOrigin] origin_x origin_y
  set orientation [$inst getOrient]
  foreach obstruction $master_obstructions($master_name) {
    lassign $obstruction name x0 y0 x1 y1
    set x0 [expr {$x0 - $origin_x}]
    set x1 [expr {$x1 - $origin_x}]
    set y0 [expr {$y0 - $origin_y}]
    set y1 [expr {$y1 - $origin_y}]
    switch $orientation {
      R0 {set box [list [expr {[$bbox xMin] + $x0}] [expr {[$bbox yMin] + $y0}] \
        [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMin] + $y1}]]}
      MX {set box [list [expr {[$bbox xMin] + $x0}] [expr {[$bbox yMax] - $y1}] \
        [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMax] - $y0}]]}
      MY {set box [list [expr {[$bbox xMax] - $x1}] [expr {[$bbox yMin] + $y0}] \
        [expr {[$bbox xMax] - $x0}] [expr {[$bbox yMin] + $y1}]]}
      R180 {set box [list [expr {[$bbox xMax] - $x1}] [expr {[$bbox yMax] - $y1}] \
        [expr {[$bbox xMax] - $x0}] [expr {[$bbox yMax] - $y0}]]}
      default {fail "[$inst getName] has obstructions and orientation $orientation"}
    }
    block_tracks $name {*}$box
    incr obstruction_shapes
  }
}

# GUIDES
# A net with a non-default rule takes (width + spacing) / pitch tracks of its rule, rounded up.
proc consumption {rule name} {
  if {$rule eq "NULL"} {
    return 1
  }
  set key "[$rule getName],$name"
  if {![info exists ::rule_tracks($key)]} {
    set layer_rule [$rule getLayerRule [$::tech findLayer $name]]
    if {$layer_rule eq "NULL"} {
      set ::rule_tracks($key) 1
    } else {
      set ::rule_tracks($key) [expr {max(1, int(ceil(([$layer_rule getWidth] + \
        [$layer_rule getSpacing]) / double($::pitch($name)))))}]
    }
  }
  return $::rule_tracks($key)
}

foreach rule [$block getNonDefaultRules] {
  foreach name $LAYERS {
    consumption $rule $name
  }
}

proc wire_segments {net} {
  set segments {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $segments
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {![$shape isVia]} {
        lappend segments [list [[$shape getTechLayer] getName] \
          [odb::new_Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      }
    }
  }
  return $segments
}

set guide_count 0
set clock_nets 0
set rule_nets 0
set tree_nets {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {[$net isSpecial] || $type eq "POWER" || $type eq "GROUND"} continue
  # A net routed before global routing (the top's clock tree) keeps its wire and no guides, and
  # its wire's segments stand in for guides.
  set guides [lmap guide [$net getGuides] {list [[$guide getLayer] getName] [$guide getBox]}]
  incr guide_count [llength $guides]
  if {[llength $guides] == 0} {
    set guides [wire_segments $net]
  }
  if {[llength $guides] == 0} continue
  set rule [$net getNonDefaultRule]
  if {$type ne "CLOCK"} {
    set kind signal
  } elseif {$rule eq "NULL"} {
    set kind clock
    incr clock_nets
  } else {
    set kind clock_rule
    incr clock_nets
    incr rule_nets
  }
  set tree 0
  foreach pattern $TREE_PATTERNS {
    if {$type eq "CLOCK" && [string match $pattern [$net getName]]} {
      set tree 1
      lappend tree_nets [$net getName]
    }
  }
  array unset seen
  foreach guide $guides {
    lassign $guide name box
    set counted [expr {[lsearch -exact $LAYERS $name] >= 0}]
    if {!$counted && !$tree} continue
    set first [column_of [$box xMin]]
    set last [column_of [expr {[$box xMax] - 1}]]
    set bottom_row [row_of [$box yMin]]
    set top_row [row_of [expr {[$box yMax] - 1}]]
    foreach {region limits} $regions {
      lassign $limits bottom top
      if {[$box yMax] <= $bottom || [$box yMin] >= $top} continue
      for {set column $first} {$column <= $last} {incr column} {
        if {![info exists inside($region,$column)]} continue
        if {$counted && $horizontal($name) && ![info exists seen($name,$region,$column)]} {
          set seen($name,$region,$column) 1
          incr demand($kind,$name,$region,$column) [consumption $rule $name]
        }
        if {$counted && !$horizontal($name)} {
          for {set row $bottom_row} {$row <= $top_row} {incr row} {
            if {![info exists inside_row($region,$row)] || [info exists seen($name,$column,$row)]} continue
            set seen($name,$column,$row) 1
            incr cell_demand($name,$column,$row) [consumption $rule $name]
            incr cell_demand($kind,$name,$column,$row) [consumption $rule $name]
          }
        }
        if {$tree && ![info exists seen(tree,$region,$column)]} {
          set seen(tree,$region,$column) 1
          lappend tree_at($region,$column) [$net getName]
        }
      }
      if {$tree && $region eq "spine" && $last > $first} {
        set length [expr {min([$box xMax], $lane_east) - max([$box xMin], $lane_west)}]
        if {$length > 0} {
          set tree_length([$net getName],$name) \
            [expr {[info exists tree_length([$net getName],$name)] ? \
            $tree_length([$net getName],$name) + $length : $length}]
          if {[[$tech findLayer $name] getDirection] eq "HORIZONTAL"} {
            for {set column $first} {$column <= $last} {incr column} {
              if {[info exists inside(spine,$column)] && ![info exists seen(run,$column)]} {
                set seen(run,$column) 1
                incr tree_running($column)
              }
            }
          }
        }
      }
    }
  }
}

# A vertical layer is judged at its busiest GCell of the column within the region.
foreach name $LAYERS {
  if {$horizontal($name)} continue
  foreach {region limits} $regions {
    foreach column $columns($region) {
      set busiest -1
      foreach row $rows($region) {
        set total 0
        if {[info exists cell_demand($name,$column,$row)]} {
          set total $cell_demand($name,$column,$row)
        }
        if {$total > $busiest} {
          set busiest $total
          set busiest_row $row
        }
      }
      foreach kind {signal clock clock_rule} {
        if {[info exists cell_demand($kind,$name,$column,$busiest_row)]} {
          set demand($kind,$name,$region,$column) $cell_demand($kind,$name,$column,$busiest_row)
        }
      }
    }
  }
}
array unset cell_demand

# ROUTER CAPACITY
# The GCell grid keeps the router's capacity and usage per GCell. The usage read back includes
# the blockages and the layer adjustment (an M7 GCell that no guide crosses reads 3 of 9), so
# capacity less usage is what the router still had. Horizontal layers add up the region's rows of
# a column, vertical layers take its tightest row.
set stored 0
foreach name $LAYERS {
  set layer [$tech findLayer $name]
  foreach {region limits} $regions {
    foreach column $columns($region) {
      set capacity 0
      set left {}
      foreach row $rows($region) {
        set cell_capacity [$grid getCapacity $layer $column $row]
        set cell_left [expr {$cell_capacity - [$grid getUsage $layer $column $row]}]
        set capacity [expr {$capacity + $cell_capacity}]
        lappend left $cell_left
      }
      if {$capacity > 0} {
        set stored 1
      }
      if {$horizontal($name)} {
        set router($name,$region,$column) [list [expr {round($capacity)}] \
          [expr {round([tcl::mathop::+ {*}$left])}]]
      } else {
        set router($name,$region,$column) [list [expr {round($capacity / [llength $rows($region)])}] \
          [expr {round([tcl::mathfunc::min {*}$left])}]]
      }
    }
  }
}
if {!$stored} {
  fail "the GCell grid holds no router capacity on $LAYERS"
}
if {$guide_count == 0} {
  fail "no routing guides in $::env(SPINE_ODB) (run global route first)"
}
if {[llength $tree_nets] == 0} {
  fail "no clock net matches $TREE_PATTERNS"
}

# COLUMN TABLE
# The obstructed count holds only the tracks that the grid leaves.
set header {region layer column x_um tracks grid obstructed signal clock clock_rule free router_capacity router_free tree_nets}
puts $report "# spine_tracks on $::env(SPINE_ODB)"
puts $report "# [join $header]"
foreach {region limits} $regions {
  foreach name $LAYERS {
    set table($name,$region) {}
    foreach column $columns($region) {
      set total [llength $crossing($name,$region,$column)]
      set all_blocked 0
      if {[info exists blocked_count($name,$region,$column)]} {
        set all_blocked $blocked_count($name,$region,$column)
      }
      set by_grid 0
      if {[info exists grid_blocked($name,$region,$column)]} {
        set by_grid $grid_blocked($name,$region,$column)
      }
      foreach kind {signal clock clock_rule} {
        set $kind 0
        if {[info exists demand($kind,$name,$region,$column)]} {
          set $kind $demand($kind,$name,$region,$column)
        }
      }
      set free [expr {$total - $all_blocked - $signal - $clock - $clock_rule}]
      set tree 0
      if {[info exists tree_at($region,$column)]} {
        set tree [llength $tree_at($region,$column)]
      }
      set row [list $column [um [lindex $gcell_x $column]] $total $by_grid \
        [expr {$all_blocked - $by_grid}] $signal $clock $clock_rule $free {*}$router($name,$region,$column)]
      lappend table($name,$region) $row
      puts $report "$region $name $row $tree"
    }
  }
}

# SUMMARY
set column_width [um [expr {[lindex $gcell_x 1] - [lindex $gcell_x 0]}]]
say "spine_tracks: $::env(SPINE_ODB)"
say "spine y [um $spine_bottom] to [um $spine_top] um ([um [expr {$spine_top - $spine_bottom}]] um),\
  x [um $lane_west] to [um $lane_east] um, [llength $columns(spine)] GCell columns of $column_width um,\
  [llength $rows(spine)] GCell rows"
say "lane edge bands of $BAND_DEPTH um: upper y [um $spine_top] to [um [expr {$spine_top + $depth}]] um,\
  lower y [um [expr {$spine_bottom - $depth}]] to [um $spine_bottom] um, [llength $columns(upper_edge)]\
  GCell columns over the lanes"
say "guides $guide_count, clock nets $clock_nets ($rule_nets with a non-default rule),\
  grid shapes $grid_shapes, obstruction shapes $obstruction_shapes"
foreach key [array names rule_tracks] {
  set name [lindex [split $key ,] 1]
  if {![info exists rule_layers($name)] || $rule_tracks($key) > $rule_layers($name)} {
    set rule_layers($name) $rule_tracks($key)
  }
}
foreach name $LAYERS {
  set direction [expr {$horizontal($name) ? "horizontal" : "vertical"}]
  set rule_note ""
  if {[info exists rule_layers($name)]} {
    set rule_note ", a net with a non-default rule takes $rule_layers($name) tracks"
  }
  say "$name $direction, pitch [um $pitch($name)] um$rule_note"
}

foreach {region limits} $regions {
  foreach name $LAYERS {
    if {$horizontal($name)} continue
    set sums {0 0 0}
    foreach row $table($name,$region) {
      set sums [lmap sum $sums value [lrange $row 2 4] {expr {$sum + $value}}]
    }
    lassign $sums total by_grid obstructed
    say "$region $name: $total vertical tracks over [llength $table($name,$region)] columns,\
      $by_grid blocked by the grid, $obstructed by obstructions"
  }
}

set line_format "%-11s %-5s %-6s %6s %8s %6s %10s %6s %5s %10s %5s %8s %11s"
say ""
say [format $line_format region layer bin column x_um tracks grid obstructed signal clock \
  clock_rule free router_free]
foreach {region limits} $regions {
  foreach name $LAYERS {
    set ordered [lsort -integer -index 8 $table($name,$region)]
    set worst [lindex $ordered 0]
    set median [lindex $ordered [expr {([llength $ordered] - 1) / 2}]]
    foreach label {worst median} row [list $worst $median] {
      lassign $row column x total by_grid obstructed signal clock clock_rule free capacity left
      say [format $line_format $region $name $label $column $x $total $by_grid $obstructed $signal \
        $clock $clock_rule $free $left]
    }
  }
}

say ""
set peak_format "%-11s %-5s %18s %18s %18s %18s"
say [format $peak_format region layer "most signal" "most clock" "least free" "least router_free"]
foreach {region limits} $regions {
  foreach name $LAYERS {
    set clocks {}
    foreach row $table($name,$region) {
      lappend clocks [list [lindex $row 1] [expr {[lindex $row 6] + [lindex $row 7]}]]
    }
    set most_signal [lindex [lsort -integer -decreasing -index 5 $table($name,$region)] 0]
    set most_clock [lindex [lsort -integer -decreasing -index 1 $clocks] 0]
    set least [lindex [lsort -integer -index 8 $table($name,$region)] 0]
    set least_router [lindex [lsort -integer -index 10 $table($name,$region)] 0]
    say [format $peak_format $region $name \
      "[lindex $most_signal 5] at [lindex $most_signal 1]" "[lindex $most_clock 1] at [lindex $most_clock 0]" \
      "[lindex $least 8] at [lindex $least 1]" "[lindex $least_router 10] at [lindex $least_router 1]"]
  }
}

# CLOCK TREE ALONG THE SPINE
# A tree net counts at a column when any of its guides lies over it, and runs there when a
# horizontal guide longer than one GCell passes it.
set peak 0
set peak_column [lindex $columns(spine) 0]
set running_peak 0
foreach column $columns(spine) {
  set present 0
  if {[info exists tree_at(spine,$column)]} {
    set present [llength $tree_at(spine,$column)]
  }
  incr spread($present)
  if {$present > $peak} {
    set peak $present
    set peak_column $column
  }
  set running 0
  if {[info exists tree_running($column)]} {
    set running $tree_running($column)
  }
  incr running_spread($running)
  set running_peak [expr {max($running_peak, $running)}]
}
say ""
say "tree nets: [lsort $tree_nets]"
foreach histogram {spread running_spread} label {present running} {
  set counts {}
  foreach nets [lsort -integer [array names $histogram]] {
    lappend counts "$nets in [set ${histogram}($nets)]"
  }
  say "spine columns by tree nets $label: [join $counts {, }]"
}
set peak_nets {}
if {[info exists tree_at(spine,$peak_column)]} {
  set peak_nets [lsort $tree_at(spine,$peak_column)]
}
say "most tree nets present at one column: $peak at x [um [lindex $gcell_x $peak_column]] um ($peak_nets)"
foreach net [lsort $tree_nets] {
  set lengths {}
  foreach name {M2 M3 M4 M5 M6 M7} {
    if {[info exists tree_length($net,$name)]} {
      lappend lengths "$name [format %.1f [expr {$tree_length($net,$name) / double($dbu)}]]"
    }
  }
  say "tree guide length over the spine, um: $net [join $lengths {, }]"
}
foreach name {M6 M7} {
  if {!$horizontal($name)} {
    say "tree need on $name: none along the spine, since $name is vertical and the tree only crosses it"
    continue
  }
  set rule_width [expr {[info exists rule_layers($name)] ? $rule_layers($name) : 1}]
  say "tree need on $name: [expr {$running_peak * $rule_width}] tracks for $running_peak running nets\
    with the non-default rule ($running_peak without), [expr {$peak * $rule_width}] for all $peak present"
}
close $report
