set UTILIZATION_RANGE {49.0 55.0}
set ASPECT_RANGE {1.3 1.5}
set CHANNEL_LIMIT 12.0
set LANE_TOP_LAYER M5
set TOP_TOP_LAYER M7
set CLOCK_PIN_REACH 10.0
set TREE_LAYERS {M6 M7}
set TREE_LAYER_SHARE 80.0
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

proc um {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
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

proc fail {name reason} {
  puts "FAIL $name: $reason"
  incr ::failures
}

# Standard cells, taps and macros over the core, as report_design_area counts them. Fillers and
# the kit's decaps (class CORE SPACER) are left out.
proc utilization {block} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $used / max([$core dx] * double([$core dy]), 1.0)}]
}

proc lanes_of {block} {
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ppu_lane"} {
      lappend lanes $inst
    }
  }
  return $lanes
}

proc by_y {a b} {
  return [expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}]
}

proc by_x {a b} {
  return [expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}]
}

# ROUTED LAYERS
# Layers of every wire and special wire of the nets that are not supply nets. The answer holds
# the number of nets with wires, the nets of two or more pins without any, and for each routing
# level the nets that reach it.
proc signal_layers {block} {
  set routed 0
  set unrouted 0
  set levels {}
  set decoder [odb::dbWireDecoder]
  set shape_codes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
    $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_POINT \
    $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_RECT]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set reached {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $decoder begin $wire
      while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$code in $shape_codes} {
          lappend reached [[$decoder getLayer] getRoutingLevel]
        } elseif {$code == $odb::dbWireDecoder_TECH_VIA} {
          lappend reached [[[$decoder getTechVia] getTopLayer] getRoutingLevel]
        } elseif {$code == $odb::dbWireDecoder_VIA} {
          lappend reached [[[$decoder getVia] getTopLayer] getRoutingLevel]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          lappend reached [[$box getTechLayer] getRoutingLevel]
        } elseif {[$box getTechVia] ne "NULL"} {
          lappend reached [[[$box getTechVia] getTopLayer] getRoutingLevel]
        } else {
          lappend reached [[[$box getBlockVia] getTopLayer] getRoutingLevel]
        }
      }
    }
    if {[llength $reached]} {
      incr routed
      foreach level [lsort -unique -integer $reached] {
        dict lappend levels $level [$net getName]
      }
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      incr unrouted
    }
  }
  return [list $routed $unrouted $levels]
}

# Wire length of one net by routing layer, in um. A via moves the path to its other layer.
proc layer_lengths {block net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
      $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$code in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      if {$last ne "" && $layer ne ""} {
        set length [um $block [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]]
        if {![dict exists $lengths $layer]} {
          dict set lengths $layer 0.0
        }
        dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
      }
      set last [lrange $point 0 1]
    } elseif {$code in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
      set via [expr {$code == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set top_layer [[$via getTopLayer] getName]
      set layer [expr {$layer eq $top_layer ? [[$via getBottomLayer] getName] : $top_layer}]
    }
  }
  return $lengths
}

proc check_layers {level block limit_name} {
  set tech [$block getTech]
  set limit [[$tech findLayer $limit_name] getRoutingLevel]
  set name ${level}_signal_layer_max
  lassign [signal_layers $block] routed unrouted levels
  if {$routed == 0} {
    fail $name "not run, the database holds no routed signal or clock wire"
    return
  }
  set summary [lmap reached [lsort -integer [dict keys $levels]] {
    format "%s %d" [[$tech findRoutingLayer $reached] getName] [llength [dict get $levels $reached]]
  }]
  puts "$level: $routed signal and clock nets routed, nets by layer: [join $summary {, }]"
  set highest [tcl::mathfunc::max {*}[dict keys $levels]]
  set above {}
  dict for {reached nets} $levels {
    if {$reached > $limit} {
      lappend above {*}$nets
    }
  }
  set above [lsort -unique $above]
  judge $name [[$tech findRoutingLayer $highest] getName] $limit_name [expr {$highest <= $limit}] \
    "[llength $above] of $routed nets reach above $limit_name, among them\
    [join [lrange $above 0 2] {, }]"
  if {$unrouted} {
    fail $name "$unrouted nets of two or more pins have no wire, so the routing is incomplete"
  }
}

# BAD INPUTS
# With CHECK_SPOIL set, the database in CHECK_SPOIL_ODB is damaged and written to CHECK_SPOIL_OUT,
# and nothing is checked.
#   crowd    tile banks are added, unplaced, until the utilization exceeds 58%
#   wide     the die is made 30% wider, with the core unchanged
#   channel  u_lane1 is moved 6 um east
#   lost     u_lane7 is removed
#   wire     a 2 um segment on CHECK_SPOIL_LAYER joins the first routed signal net
#   faraway  the buffer on the clk port is moved 100 um south
#   lowtree  a 300 um segment on M4 joins the root node's net column_tree_root_clk
if {[info exists ::env(CHECK_SPOIL)] && $::env(CHECK_SPOIL) ne ""} {
  set block [open_block CHECK_SPOIL_ODB]
  set db [$block getDataBase]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  switch $::env(CHECK_SPOIL) {
    crowd {
      set bank [$db findMaster fakeram7_64x256]
      if {$bank eq "NULL"} {
        error "no fakeram7_64x256 master in the database"
      }
      for {set count 0} {[utilization $block] <= 58.0} {incr count} {
        odb::dbInst_create $block $bank spoil_bank$count
      }
      puts [format "spoiled: %d tile banks added, utilization %.1f%%" $count [utilization $block]]
    }
    wide {
      set width [expr {round(1.3 * [$die dx])}]
      set east [expr {[$die xMin] + $width}]
      $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] $east [$die yMax]]
      puts [format "spoiled: die %.3f x %.3f um" [um $block $width] [um $block [$die dy]]]
    }
    channel {
      set lane [$block findInst u_lane1]
      if {$lane eq "NULL"} {
        error "no u_lane1 in the database"
      }
      # A FIRM instance refuses to move, so it is released for the move and fixed again.
      set status [$lane getPlacementStatus]
      $lane setPlacementStatus PLACED
      lassign [$lane getLocation] x y
      $lane setLocation [expr {$x + 6 * $dbu}] $y
      $lane setPlacementStatus $status
      puts "spoiled: u_lane1 moved 6 um east"
    }
    lost {
      set lane [$block findInst u_lane7]
      if {$lane eq "NULL"} {
        error "no u_lane7 in the database"
      }
      odb::dbInst_destroy $lane
      puts "spoiled: u_lane7 removed"
    }
    wire {
      set layer [[$block getTech] findLayer $::env(CHECK_SPOIL_LAYER)]
      if {$layer eq "NULL"} {
        error "no layer $::env(CHECK_SPOIL_LAYER)"
      }
      set target ""
      foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          set target $net
          break
        }
      }
      if {$target eq ""} {
        error "$::env(CHECK_SPOIL_ODB) holds no routed signal net to add a wire to"
      }
      set x [expr {([$die xMin] + [$die xMax]) / 2}]
      set y [expr {([$die yMin] + [$die yMax]) / 2}]
      set encoder [odb::dbWireEncoder]
      $encoder append [$target getWire]
      $encoder newPath $layer ROUTED
      $encoder addPoint $x $y
      $encoder addPoint [expr {$x + 2 * $dbu}] $y
      $encoder end
      puts "spoiled: net [$target getName] has a segment on [$layer getName]"
    }
    faraway {
      set port [$block findBTerm clk]
      if {$port eq "NULL" || [$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0} {
        error "no clk port with a load in the database"
      }
      set buffer [[lindex [[$port getNet] getITerms] 0] getInst]
      lassign [$buffer getLocation] x y
      $buffer setLocation $x [expr {$y - 100 * $dbu}]
      puts "spoiled: [$buffer getName] moved 100 um south"
    }
    lowtree {
      set target [$block findNet column_tree_root_clk]
      if {$target eq "NULL" || [$target getWire] eq "NULL"} {
        error "no routed column_tree_root_clk in the database"
      }
      set x [expr {([$die xMin] + [$die xMax]) / 2}]
      set y [expr {([$die yMin] + [$die yMax]) / 2}]
      set encoder [odb::dbWireEncoder]
      $encoder append [$target getWire]
      $encoder newPath [[$block getTech] findLayer M4] ROUTED
      $encoder addPoint $x $y
      $encoder addPoint [expr {$x + 300 * $dbu}] $y
      $encoder end
      puts "spoiled: net column_tree_root_clk has 300 um more on M4"
    }
    default {
      error "CHECK_SPOIL $::env(CHECK_SPOIL) is not one of crowd, wide, channel, lost, wire, faraway and lowtree"
    }
  }
  odb::write_db $db $::env(CHECK_SPOIL_OUT)
  puts "spoiled: written to $::env(CHECK_SPOIL_OUT)"
  exit 0
}

# LANE
set lane [open_block CHECK_LANE_ODB]
set die [$lane getDieArea]
set core [$lane getCoreArea]
puts [format "lane: %s, die %.3f x %.3f um, core %.3f x %.3f um" [$lane getName] \
  [um $lane [$die dx]] [um $lane [$die dy]] [um $lane [$core dx]] [um $lane [$core dy]]]

lassign $UTILIZATION_RANGE low high
set figure [utilization $lane]
judge lane_utilization_pct [format %.1f $figure] "[format %g $low] to [format %g $high]" \
  [expr {$figure >= $low && $figure <= $high}] [expr {$figure < $low ? \
  [format "%.1f%% is below %g%%" $figure $low] : [format "%.1f%% is above %g%%" $figure $high]}]

lassign $ASPECT_RANGE low high
set figure [expr {[$die dx] / double(max([$die dy], 1))}]
judge lane_aspect_ratio [format %.2f $figure] "[format %g $low] to [format %g $high]" \
  [expr {$figure >= $low && $figure <= $high}] [expr {$figure < $low ? \
  [format "die width over height %.2f is below %g" $figure $low] : \
  [format "die width over height %.2f is above %g" $figure $high]}]

check_layers lane $lane $LANE_TOP_LAYER

# TOP CHANNELS
# Lanes are grouped into rows by overlapping height. The spine lies between the rows, so it is
# never measured.
set top [open_block CHECK_TOP_ODB]
puts "top: [$top getName]"
set lanes [lsort -command by_y [lanes_of $top]]
set rows {}
set row_top ""
foreach inst $lanes {
  set box [$inst getBBox]
  if {$row_top eq "" || [$box yMin] >= $row_top} {
    lappend rows {}
    set row_top [$box yMax]
  }
  set row_top [expr {max($row_top, [$box yMax])}]
  lset rows end [concat [lindex $rows end] [list $inst]]
}

set channels {}
set problems {}
set number 0
foreach row $rows {
  incr number
  set row [lsort -command by_x $row]
  set gaps {}
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set gap [um $top [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    lappend gaps [format %.3f $gap]
    lappend channels $gap
    if {$gap < 0} {
      lappend problems "[$west getName] and [$east getName] overlap"
    }
  }
  puts [format "top: row %d at y %.3f um, %s, channels %s um" $number \
    [um $top [[[lindex $row 0] getBBox] yMin]] [join [lmap inst $row {$inst getName}] { }] \
    [expr {[llength $gaps] ? [join $gaps { }] : "none"}]]
  if {[llength $row] != 4} {
    lappend problems "row $number holds [llength $row] lanes, not 4"
  }
}
if {[llength $lanes] == 0} {
  lappend problems "the top holds no ppu_lane instance"
} elseif {[llength $rows] != 2} {
  lappend problems "the lanes stand in [llength $rows] rows, not 2"
}

if {[llength $channels] == 0} {
  fail top_lane_channel_um [join $problems {, }]
} else {
  set widest [tcl::mathfunc::max {*}$channels]
  if {$widest > $CHANNEL_LIMIT} {
    lappend problems [format "the widest channel is %.2f um, above %g um" $widest $CHANNEL_LIMIT]
  }
  judge top_lane_channel_um [format %.2f $widest] [format %g $CHANNEL_LIMIT] \
    [expr {[llength $problems] == 0}] [join $problems {, }]
}

check_layers top $top $TOP_TOP_LAYER

# TOP CLOCK
# The clk port drives one buffer, which must stand beside the pin.
set port [$top findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail top_clock_buffer_um "the top has no clk port with a net"
} else {
  set pin [$port getBBox]
  set loads [[$port getNet] getITerms]
  if {[llength $loads] != 1} {
    fail top_clock_buffer_um "the clk port drives [llength $loads] pins, not one buffer"
  } else {
    set buffer [[lindex $loads 0] getInst]
    set box [$buffer getBBox]
    set distance [um $top [expr {abs(([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2) + \
      abs(([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2)}]]
    judge top_clock_buffer_um [format %.1f $distance] [format %g $CLOCK_PIN_REACH] \
      [expr {$distance <= $CLOCK_PIN_REACH}] \
      [format "%s stands %.1f um from the clk pin, beyond %g um" [$buffer getName] $distance $CLOCK_PIN_REACH]
  }
}

# The trunk and the H-tree run on M6 and M7. The nets measured are those on the path from the clk
# port to each lane's clk pin, found by tracing drivers back from the lanes, so that a repair
# buffer or a delay chain on the path is inside the measure. Nets with less than
# TREE_ACCESS_LENGTH um of wire are pin access (the port's hop to the trunk buffer, the root
# gate's output beside the root node, each lane leaf's hop to its lane's pin) and are not counted.
set TREE_ACCESS_LENGTH 10.0
proc tree_path_nets {block} {
  set found {}
  set names {}
  foreach inst [$block getInsts] {
    if {![regexp {^u_lane[0-7]$} [$inst getName]]} continue
    set net [[$inst findITerm clk] getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      if {[$net getName] ni $names} {
        lappend found $net
        lappend names [$net getName]
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        return -code error "[$net getName] on the clock path has no driver"
      }
      set input [$driver findITerm CLK]
      if {$input eq "NULL"} {
        set input [$driver findITerm A]
      }
      if {$input eq "NULL"} {
        return -code error "[$driver getName] on the clock path has no clock input"
      }
      set net [$input getNet]
    }
    if {$net eq "NULL"} {
      return -code error "the clock path to [$inst getName] ends on an unconnected pin"
    }
    if {[$net getName] ni $names} {
      lappend found $net
      lappend names [$net getName]
    }
  }
  return $found
}
set tree_nets {}
set access_nets 0
if {[catch {tree_path_nets $top} path_nets]} {
  fail top_clock_tree_layer_pct "clock path not traced: $path_nets"
  set path_nets {}
}
foreach net $path_nets {
  set length 0.0
  dict for {layer part} [layer_lengths $top $net] {
    set length [expr {$length + $part}]
  }
  if {$length < $TREE_ACCESS_LENGTH} {
    incr access_nets
  } else {
    lappend tree_nets $net
  }
}
set upper 0.0
set total 0.0
set low_nets {}
foreach net $tree_nets {
  set net_upper 0.0
  set net_total 0.0
  dict for {layer length} [layer_lengths $top $net] {
    set net_total [expr {$net_total + $length}]
    if {$layer in $TREE_LAYERS} {
      set net_upper [expr {$net_upper + $length}]
    }
  }
  set upper [expr {$upper + $net_upper}]
  set total [expr {$total + $net_total}]
  if {$net_total > 0 && 100.0 * $net_upper / $net_total < $TREE_LAYER_SHARE} {
    lappend low_nets [format "%s %.0f%%" [$net getName] [expr {100.0 * $net_upper / $net_total}]]
  }
}
if {[llength $path_nets] == 0} {
} elseif {[llength $tree_nets] < 10} {
  fail top_clock_tree_layer_pct "[llength $tree_nets] trunk and H-tree nets over $TREE_ACCESS_LENGTH um, the tree has 11"
} elseif {$total == 0} {
  fail top_clock_tree_layer_pct "not run, the trunk and H-tree nets have no wires"
} else {
  puts [format "top: %d trunk and H-tree nets, %.0f um of wire, %.0f um on %s (%d pin access nets not counted)" \
    [llength $tree_nets] $total $upper [join $TREE_LAYERS " and "] $access_nets]
  judge top_clock_tree_layer_pct [format %.1f [expr {100.0 * $upper / $total}]] "at least $TREE_LAYER_SHARE in every net" \
    [expr {[llength $low_nets] == 0}] "[llength $low_nets] nets below: [join [lrange $low_nets 0 4] {, }]"
}

# VERDICT
if {$failures} {
  puts "shape check: $failures failures"
  exit 1
}
puts "shape check: passes"
