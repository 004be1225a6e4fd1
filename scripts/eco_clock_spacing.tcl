# Fails a routed top where a wire of the hold ECO stands closer to a clock wire than the clock
# tree's non-default rule allows. The ECO stage routes with those rules dropped, and sign-off's DRC
# reads only the technology's spacing.
set failures {}
set report ""

proc say {line} {
  puts $line
  if {$::report ne ""} {
    puts $::report $line
  }
}

proc fail {reason} {
  lappend ::failures $reason
  say "FAIL: $reason"
}

proc finish {} {
  if {$::report ne ""} {
    close $::report
  }
  if {[llength $::failures]} {
    exit 1
  }
  exit 0
}

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
    finish
  }
  return $::env($name)
}

set database [need_env ECO_SPACING_ODB]
if {![info exists ::env(ECO_SPACING_SPOIL)] || $::env(ECO_SPACING_SPOIL) eq ""} {
  set report [open [need_env ECO_SPACING_OUT] w]
}
if {![file isfile $database]} {
  fail "database $database is missing"
  finish
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no block"
  finish
}
set dbu [$block getDbUnitsPerMicron]

proc nm {value} {
  return [expr {$value * 1000.0 / $::dbu}]
}

# WIRE SHAPES
# Every segment and via enclosure of a net's wire on the routing layers, as {layer x0 y0 x1 y1}.
# Cut shapes are left out, because the rules set no cut spacing. The path iterator skips the wire's
# patches (RECT entries), so a patch that stands out past its segment is not measured.
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {![$shape isVia]} {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} continue
        lappend shapes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
          [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
      }
    }
  }
  return $shapes
}

# ECO NETS
# The nets of the signal pins of the eco_hold_* cells: the net that now feeds each cell and the
# new net from the cell to the capturing pin. ECO_SPACING_NETS can name the routed nets instead.
set cells {}
foreach inst [$block getInsts] {
  if {[string match eco_hold_* [$inst getName]]} {
    lappend cells $inst
  }
}
if {[info exists ::env(ECO_SPACING_NETS)] && $::env(ECO_SPACING_NETS) ne ""} {
  set eco_nets {}
  foreach name $::env(ECO_SPACING_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      fail "ECO net $name is not in the database"
      finish
    }
    lappend eco_nets $net
  }
} else {
  if {[llength $cells] == 0} {
    fail "no eco_hold_* cell in the database"
    finish
  }
  set eco_nets {}
  foreach inst $cells {
    set signals 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      incr signals
      if {$net ni $eco_nets} {
        lappend eco_nets $net
      }
    }
    if {$signals != 2} {
      fail "cell [$inst getName] has $signals connected signal pins, not 2"
      finish
    }
  }
}

# CLOCK NETS WITH A RULE
set rule_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend rule_nets $net
  }
}
if {[llength [$block getNonDefaultRules]] == 0} {
  fail "the database holds no non-default rule"
  finish
}
if {[llength $rule_nets] == 0} {
  fail "no net of the database carries a non-default rule"
  finish
}

# DAMAGED COPY
# With ECO_SPACING_SPOIL set, the database is damaged, written to ECO_SPACING_SPOIL_OUT, and
# nothing is checked.
#   wire   a 0.2 um segment of the first ECO net is laid beside the nearest shape of a rule net on
#          the same layer, at the layer's own minimum spacing
#   rules  every net loses its non-default rule
if {[info exists ::env(ECO_SPACING_SPOIL)] && $::env(ECO_SPACING_SPOIL) ne ""} {
  set out [need_env ECO_SPACING_SPOIL_OUT]
  switch $::env(ECO_SPACING_SPOIL) {
    wire {
      set victim [lindex $eco_nets 0]
      set best ""
      foreach mine [wire_shapes $victim] {
        lassign $mine layer x0 y0 x1 y1
        foreach net $rule_nets {
          foreach other [wire_shapes $net] {
            lassign $other other_layer u0 v0 u1 v1
            if {$other_layer ne $layer} continue
            set distance [expr {max($u0 - $x1, $x0 - $u1, 0) + max($v0 - $y1, $y0 - $v1, 0)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
              set best [list $distance $net $other]
            }
          }
        }
      }
      if {$best eq ""} {
        error "no clock wire shares a layer with [$victim getName]"
      }
      lassign $best distance net other
      lassign $other layer u0 v0 u1 v1
      set tech_layer [[$block getTech] findLayer $layer]
      set width [$tech_layer getWidth]
      set offset [expr {[$tech_layer getSpacing] + $width / 2}]
      set length [expr {round(0.2 * $dbu)}]
      set encoder [odb::dbWireEncoder]
      $encoder append [$victim getWire]
      $encoder newPath $tech_layer ROUTED
      if {$u1 - $u0 >= $v1 - $v0} {
        set y [expr {$v1 + $offset}]
        $encoder addPoint $u0 $y
        $encoder addPoint [expr {$u0 + $length}] $y
      } else {
        set x [expr {$u1 + $offset}]
        $encoder addPoint $x $v0
        $encoder addPoint $x [expr {$v0 + $length}]
      }
      $encoder end
      puts "spoiled: wire [$victim getName] $layer [$net getName]"
    }
    rules {
      foreach net $rule_nets {
        $net setNonDefaultRule NULL
      }
      puts "spoiled: [llength $rule_nets] nets lost their non-default rule"
    }
    default {
      error "ECO_SPACING_SPOIL $::env(ECO_SPACING_SPOIL) is not one of wire and rules"
    }
  }
  write_db $out
  exit 0
}

# SHAPES BY LAYER
set eco_shapes [dict create]
foreach net $eco_nets {
  set shapes [wire_shapes $net]
  if {[llength $shapes] == 0} {
    fail "ECO net [$net getName] has no wire"
    continue
  }
  dict set eco_shapes [$net getName] $shapes
}
if {[llength $failures]} {
  finish
}

set clock_shapes [dict create]
set clock_count 0
foreach net $rule_nets {
  set rule [$net getNonDefaultRule]
  foreach shape [wire_shapes $net] {
    dict lappend clock_shapes [lindex $shape 0] [list $net $rule {*}[lrange $shape 1 4]]
    incr clock_count
  }
}
if {$clock_count == 0} {
  fail "the nets with a non-default rule have no wire"
  finish
}

# SPACING
# Edge to edge between two rectangles on one layer: the gap across a parallel run where their
# projections overlap, the gap between a line end and the shape it faces in the same way, and the
# straight distance between the nearest corners where they overlap on neither axis. The kind is
# side, end (the facing edge is the short edge of either shape) or corner.
proc spacing {mine other} {
  lassign $mine x0 y0 x1 y1
  lassign $other u0 v0 u1 v1
  set dx [expr {max($u0 - $x1, $x0 - $u1, 0)}]
  set dy [expr {max($v0 - $y1, $y0 - $v1, 0)}]
  set run_x [expr {min($x1, $u1) - max($x0, $u0)}]
  set run_y [expr {min($y1, $v1) - max($y0, $v0)}]
  if {$dx > 0 && $run_y > 0} {
    set sides [expr {$x1 - $x0 <= $y1 - $y0 && $u1 - $u0 <= $v1 - $v0}]
    return [list $dx [expr {$sides ? "side" : "end"}]]
  }
  if {$dy > 0 && $run_x > 0} {
    set sides [expr {$y1 - $y0 <= $x1 - $x0 && $v1 - $v0 <= $u1 - $u0}]
    return [list $dy [expr {$sides ? "side" : "end"}]]
  }
  if {$dx == 0 && $dy == 0} {
    return [list 0 overlap]
  }
  return [list [expr {hypot($dx, $dy)}] corner]
}

# Every ECO net and layer gets the nearest rule net on that layer, wherever it is. Shape pairs
# closer than ECO_SPACING_SEARCH (um) are counted.
set search_um [expr {[info exists ::env(ECO_SPACING_SEARCH)] ? $::env(ECO_SPACING_SEARCH) : 0.5}]
set search [expr {round($search_um * $dbu)}]
set tech [$block getTech]
set rows 0
set close 0
set below 0
set worst ""
set columns "%-20s %-5s %-30s %-6s %9s %7s %8s"
say [format $columns "ECO net" layer "nearest rule net" kind "space nm" "rule nm" "layer nm"]
foreach name [dict keys $eco_shapes] {
  set nearest [dict create]
  set pairs [dict create]
  foreach mine [dict get $eco_shapes $name] {
    set layer [lindex $mine 0]
    if {![dict exists $clock_shapes $layer]} continue
    set tech_layer [$tech findLayer $layer]
    foreach item [dict get $clock_shapes $layer] {
      lassign $item net rule
      set layer_rule [$rule getLayerRule $tech_layer]
      if {$layer_rule eq "NULL"} continue
      set limit [$layer_rule getSpacing]
      lassign [spacing [lrange $mine 1 4] [lrange $item 2 5]] space kind
      if {$space < $search} {
        incr close
      }
      set key "$layer [$net getName]"
      if {$space < $limit && (![dict exists $pairs $key] || $space < [dict get $pairs $key])} {
        dict set pairs $key $space
      }
      if {![dict exists $nearest $layer] || $space < [lindex [dict get $nearest $layer] 1]} {
        dict set nearest $layer [list [$net getName] $space $kind $limit]
      }
    }
  }
  set below [expr {$below + [dict size $pairs]}]
  foreach layer [lsort -unique [lmap shape [dict get $eco_shapes $name] {lindex $shape 0}]] {
    incr rows
    set minimum [[$tech findLayer $layer] getSpacing]
    if {![dict exists $nearest $layer]} {
      say [format $columns $name $layer "no rule net" - - - [format %.0f [nm $minimum]]]
      continue
    }
    lassign [dict get $nearest $layer] clock space kind limit
    set verdict ""
    if {$space < $minimum} {
      set verdict "below rule, below layer minimum"
    } elseif {$space < $limit} {
      set verdict "below rule"
    }
    say [string trimright [format "$columns %s" $name $layer $clock $kind [format %.1f [nm $space]] \
      [format %.0f [nm $limit]] [format %.0f [nm $minimum]] $verdict]]
    if {$worst eq "" || $space < [lindex $worst 0]} {
      set worst [list $space $name $layer $clock]
    }
  }
}

# SUMMARY
say "ECO cells: [llength $cells], ECO nets: [llength $eco_nets], rows: $rows"
say "nets with a non-default rule: [llength $rule_nets], their wire shapes: $clock_count"
say "shape pairs closer than $search_um um: $close"
say "pairs of ECO net and rule net on a layer below the rule's spacing: $below"
if {$worst eq ""} {
  say "worst spacing: no rule net shares a layer with an ECO net"
} else {
  lassign $worst space name layer clock
  say [format "worst spacing: %.1f nm, %s to %s on %s" [nm $space] $name $clock $layer]
}
if {$below > 0} {
  fail "$below pairs stand below the non-default rule's spacing"
}
finish
