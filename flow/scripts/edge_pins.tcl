namespace eval edge_pins {}

# Ports whose names match the patterns, in pattern order and bit order within a pattern.
proc edge_pins::ports {patterns} {
  set found {}
  foreach pattern $patterns {
    set names {}
    foreach term [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$term getName]]} {
        lappend names [$term getName]
      }
    }
    lappend found {*}[lsort -dictionary $names]
  }
  return $found
}

# Whether a macro's obstructions or pins take up a layer.
proc edge_pins::obstructs {master layer_name} {
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq $layer_name} {
      return 1
    }
  }
  foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
          return 1
        }
      }
    }
  }
  return 0
}

# Track positions along one die edge that are free of macros and supply straps on the pin layer.
proc edge_pins::slots {side layer_name margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[$block getTech] findLayer $layer_name]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set reach [expr {round(14.0 * $dbu)}]
  set clearance [expr {[$layer getPitch] + [$layer getWidth] / 2}]
  set horizontal [expr {$side in {south north}}]

  if {$horizontal} {
    set low [expr {[$core xMin] + round($margin * $dbu)}]
    set high [expr {[$core xMax] - round($margin * $dbu)}]
    set tracks [[$block findTrackGrid $layer] getGridX]
  } else {
    set low [expr {[$core yMin] + round($margin * $dbu)}]
    set high [expr {[$core yMax] - round($margin * $dbu)}]
    set tracks [[$block findTrackGrid $layer] getGridY]
  }

  # macros within 14 um of the edge
  set blocked {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![obstructs [$inst getMaster] $layer_name]} continue
    set box [$inst getBBox]
    switch $side {
      south {set near [expr {[$box yMin] - [$die yMin] < $reach}]}
      north {set near [expr {[$die yMax] - [$box yMax] < $reach}]}
      west {set near [expr {[$box xMin] - [$die xMin] < $reach}]}
      east {set near [expr {[$die xMax] - [$box xMax] < $reach}]}
    }
    if {!$near} continue
    set halo [expr {round(($horizontal ? $::env(MACRO_ROWS_HALO_X) : $::env(MACRO_ROWS_HALO_Y)) * $dbu)}]
    if {$horizontal} {
      lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
    } else {
      lappend blocked [list [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}]]
    }
  }

  # supply straps on the pin layer
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} continue
        if {$horizontal} {
          lappend blocked [list [expr {[$wire xMin] - $clearance}] [expr {[$wire xMax] + $clearance}]]
        } else {
          lappend blocked [list [expr {[$wire yMin] - $clearance}] [expr {[$wire yMax] + $clearance}]]
        }
      }
    }
  }

  set free {}
  foreach track $tracks {
    if {$track < $low || $track > $high} continue
    set open 1
    foreach span $blocked {
      if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
        set open 0
        break
      }
    }
    if {$open} {
      lappend free $track
    }
  }
  return $free
}

# Spread the pins in order over the free tracks of one edge, west to east or south to north,
# within span (from and to in um along the edge) if one is given. A single pin takes the free
# track nearest the middle of the span.
proc edge_pins::place {pins side layer_name {span {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set free [slots $side $layer_name 2.0]
  if {[llength $span]} {
    lassign $span from to
    set free [lmap track $free {
      expr {$track >= $from * $dbu && $track <= $to * $dbu ? $track : [continue]}
    }]
  }
  set count [llength $pins]
  if {$count > [llength $free] / 2} {
    error "$count pins on the $side edge, but only [llength $free] free tracks on $layer_name"
  }
  if {$count == 1} {
    set middle [expr {([lindex $free 0] + [lindex $free end]) / 2.0}]
    set best [lindex $free 0]
    foreach track $free {
      if {abs($track - $middle) < abs($best - $middle)} {
        set best $track
      }
    }
    set free [list $best]
  }
  set layer [[$block getTech] findLayer $layer_name]
  set width [expr {[$layer getWidth] / double($dbu)}]
  set length 0.5
  set step [expr {($count > 1) ? ([llength $free] - 1) / double($count - 1) : 0}]

  set index 0
  foreach pin $pins {
    set track [expr {[lindex $free [expr {round($index * $step)}]] / double($dbu)}]
    set inset [expr {$length / 2.0}]
    switch $side {
      south {set location [list $track [expr {[$die yMin] / double($dbu) + $inset}]]; set size [list $width $length]}
      north {set location [list $track [expr {[$die yMax] / double($dbu) - $inset}]]; set size [list $width $length]}
      west {set location [list [expr {[$die xMin] / double($dbu) + $inset}] $track]; set size [list $length $width]}
      east {set location [list [expr {[$die xMax] / double($dbu) - $inset}] $track]; set size [list $length $width]}
    }
    place_pin -pin_name $pin -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts "[format %4d $count] pins on the $side edge ($layer_name), every [format %.3f [expr {$step * [$layer getPitch] / double($dbu)}]] um"
}

proc edge_pins::check_all_placed {} {
  set missing {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
      lappend missing [$term getName]
    }
  }
  if {[llength $missing]} {
    error "ports left without a pin: [join $missing { }]"
  }
}
