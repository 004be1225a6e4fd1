# H-TREE SPACING
# The nets from the clk port to the lanes' leaf buffers get a rule of double spacing, so that no
# signal wire takes the next track beside them. Without it the detailed router put bus wires at
# minimum spacing along the west branch (100% of the west repeater's net), whose coupling made the
# routed branch 46 ps slower than global route had estimated it (run record: Top clock tree routed
# first, section Routed H-tree against its estimate). The rule is set for detailed routing only:
# with it set before global routing, the repair after global route stopped in three trials (signal
# 11 in the router's pin access while hold repair took a move back), also with the rule taken off
# for the repair itself.
# TREE ROUTED FIRST
# The nets that the tree step routed keep their wires and carry no guides, so the flow's check for
# a global route, which reads the guides, finds none. The global routes that the previous stage
# ended with are read back for that check; the detailed router takes its guides from the database
# as before.
set segments $::env(RESULTS_DIR)/5_1_grt.segs
if {![file isfile $segments]} {
  error "the global route's segments $segments are missing"
}
read_global_route_segments $segments

# The router reads a non-default rule on a net whose wire it keeps as a spacing demand at each of
# the wire's pin connections, which it cannot mend (9 markers on the four column taps in the first
# routed top of the tree routed first). The rule comes off those nets for the routing and goes back
# after it (top_route_post.tcl); the one-track strips below keep the signal wires off their M6 and
# M7 wires instead.
set ::tree_rules {}
set kept {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL" && [llength [$net getGuides]] == 0 && [$net getSigType] ni {POWER GROUND}} {
    lappend kept $net
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend ::tree_rules $net $rule
      $net setNonDefaultRule NULL
    }
  }
}
puts "tree routes: [llength $kept] nets keep the tree step's wires, non-default rules dropped on [expr {[llength $::tree_rules] / 2}] of them for the routing"

set block [ord::get_db_block]

# The rule is the one that the tree builder gave column tap 0's net (double spacing on every
# layer).
set tap_net [$block findNet column_tap_0_clk]
set rule NULL
if {$tap_net ne "NULL"} {
  set rule [$tap_net getNonDefaultRule]
  # Dropped above where the tap's wire is kept.
  foreach {net dropped} $::tree_rules {
    if {$net eq $tap_net} {
      set rule $dropped
    }
  }
}
if {$rule eq "NULL"} {
  error "column tap 0's net has no non-default rule to copy"
}

# Each lane's clk pin is traced back through the tree's buffers and gates to the port. The leaf
# buffer's 3 um hop to the lane pin and the port's hop to the trunk buffer are pin access and keep
# the default rule, and a net that the tree builder gave its own rule keeps that.
set ruled {}
for {set lane 0} {$lane < 8} {incr lane} {
  set inst [$block findInst u_lane$lane]
  if {$inst eq "NULL"} {
    error "lane u_lane$lane not found"
  }
  set net [[$inst findITerm clk] getNet]
  while {1} {
    if {![string match lane_leaf_* [$net getName]] && [llength [$net getBTerms]] == 0 \
      && [$net getNonDefaultRule] eq "NULL" && $net ni $kept} {
      $net setNonDefaultRule $rule
      lappend ruled $net
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set input NULL
    foreach term {A CLK} {
      set input [[$driver getInst] findITerm $term]
      if {$input ne "NULL"} break
    }
    if {$input eq "NULL"} {
      error "no clock input on [[$driver getInst] getName]"
    }
    set net [$input getNet]
  }
  if {[llength [$net getBTerms]] == 0} {
    error "the clock path of u_lane$lane does not end at a port"
  }
}

# The free branch copies the gated path from the root gate to a column-0 register cell for cell, so
# that the two hold the same share of wire delay; its nets get the same rule.
foreach inst [$block getInsts] {
  if {![string match free_copy_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {[$net getNonDefaultRule] eq "NULL" && $net ni $kept} {
    $net setNonDefaultRule $rule
    lappend ruled $net
  }
}
puts "h-tree spacing: [llength $ruled] nets: [lsort [lmap net $ruled {$net getName}]]"

# ONE-TRACK STRIPS
# Beside each M6 and M7 segment of a kept tree wire, the next track on either side is blocked for
# the detailed routing by an obstruction one wire wide at the layer's minimum spacing, so that no
# signal wire comes nearer than the second track, as the double-spacing rule would keep it. Strips
# stop 0.3 um short of every point of a tree wire on the layer (ends, bends, vias, junctions) and
# keep the layer's spacing from every kept tree wire and every grid strap on it. They are removed
# after the routing (top_route_post.tcl); the layout has no shape of them.
proc tree_segments {block net layers} {
  set segments {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer ""
  set last ""
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
      $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$code in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne "" && $layer in $layers} {
        lappend segments [list $layer {*}$last {*}$point]
      }
      set last $point
    } elseif {$code in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
      set via [expr {$code == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set top_layer [[$via getTopLayer] getName]
      set layer [expr {$layer eq $top_layer ? [[$via getBottomLayer] getName] : $top_layer}]
    }
  }
  return $segments
}

set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round(0.3 * $dbu)}]
set strip_layers {M6 M7}
# Keep-out boxes per layer: every kept tree segment and every grid strap, grown by the spacing.
set keepout [dict create M6 {} M7 {}]
set all_segments {}
foreach net $kept {
  foreach seg [tree_segments $block $net $strip_layers] {
    lappend all_segments $seg
  }
}
foreach seg $all_segments {
  lassign $seg layer x1 y1 x2 y2
  set l [$tech findLayer $layer]
  set half [expr {[$l getWidth] / 2}]
  set grow [expr {$half + [$l getSpacing]}]
  dict lappend keepout $layer [list [expr {min($x1,$x2) - $grow}] [expr {min($y1,$y2) - $grow}] \
    [expr {max($x1,$x2) + $grow}] [expr {max($y1,$y2) + $grow}]]
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni $strip_layers} continue
      set s [$layer getSpacing]
      dict lappend keepout [$layer getName] [list [expr {[$box xMin] - $s}] [expr {[$box yMin] - $s}] \
        [expr {[$box xMax] + $s}] [expr {[$box yMax] + $s}]]
    }
  }
}

# The points of the tree wires on each layer, which the strips keep clear of by the margin.
set ::tree_strips {}
set strip_length 0
foreach seg $all_segments {
  lassign $seg layer x1 y1 x2 y2
  set l [$tech findLayer $layer]
  set w [$l getWidth]
  set pitch [$l getPitch]
  set horizontal [expr {$y1 == $y2}]
  if {$horizontal} {
    set lo [expr {min($x1,$x2) + $margin}]
    set hi [expr {max($x1,$x2) - $margin}]
  } else {
    set lo [expr {min($y1,$y2) + $margin}]
    set hi [expr {max($y1,$y2) - $margin}]
  }
  if {$hi - $lo < $margin} continue
  foreach side {-1 1} {
    # The strip's centre line is the next track.
    if {$horizontal} {
      set c [expr {$y1 + $side * $pitch}]
      set box [list $lo [expr {$c - $w / 2}] $hi [expr {$c + $w / 2}]]
    } else {
      set c [expr {$x1 + $side * $pitch}]
      set box [list [expr {$c - $w / 2}] $lo [expr {$c + $w / 2}] $hi]
    }
    # Cut out every keep-out box that the strip meets, except the segment's own.
    set intervals [list [list $lo $hi]]
    foreach k [dict get $keepout $layer] {
      lassign $k kx1 ky1 kx2 ky2
      lassign $box bx1 by1 bx2 by2
      if {$kx1 >= $bx2 || $kx2 <= $bx1 || $ky1 >= $by2 || $ky2 <= $by1} continue
      # The segment's own keep-out box overlaps its strips only by the spacing grown across; a
      # box that does so along the whole strip and holds the segment is the segment's.
      if {$horizontal} {
        if {$kx1 <= $lo && $kx2 >= $hi && $ky1 <= $y1 && $ky2 >= $y1} continue
        set cut [list [expr {$kx1 - $margin}] [expr {$kx2 + $margin}]]
      } else {
        if {$ky1 <= $lo && $ky2 >= $hi && $kx1 <= $x1 && $kx2 >= $x1} continue
        set cut [list [expr {$ky1 - $margin}] [expr {$ky2 + $margin}]]
      }
      set next {}
      foreach iv $intervals {
        lassign $iv a b
        lassign $cut ca cb
        if {$cb <= $a || $ca >= $b} {
          lappend next $iv
          continue
        }
        if {$ca > $a} { lappend next [list $a $ca] }
        if {$cb < $b} { lappend next [list $cb $b] }
      }
      set intervals $next
    }
    foreach iv $intervals {
      lassign $iv a b
      if {$b - $a < $margin} continue
      if {$horizontal} {
        set obs [odb::dbObstruction_create $block $l $a [lindex $box 1] $b [lindex $box 3]]
      } else {
        set obs [odb::dbObstruction_create $block $l [lindex $box 0] $a [lindex $box 2] $b]
      }
      lappend ::tree_strips $obs
      set strip_length [expr {$strip_length + $b - $a}]
    }
  }
}
puts [format "tree strips: %d strips, %.1f um, beside %d segments on M6 and M7 of %d kept nets" \
  [llength $::tree_strips] [expr {double($strip_length) / $dbu}] [llength $all_segments] [llength $kept]]
