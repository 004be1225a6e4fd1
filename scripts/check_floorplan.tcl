# Holds the lane's database and flow settings to the floorplan and scan plan. CHECK_STAGE is
# floorplan or place; utilization, flavours and the chains are judged at placement only. Legality
# and supply are check_placement.tcl's, at both levels.
set stage $::env(CHECK_STAGE)
set database [expr {$stage eq "place" ? "3_place.odb" : "2_floorplan.odb"}]
read_db $::env(RESULTS_DIR)/$database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc fail {message} {
  upvar #0 failures failures
  lappend failures $message
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc corners {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc layer_number {name} {
  return [[[[ord::get_db_block] getTech] findLayer $name] getRoutingLevel]
}

# ROUTING LAYERS
# The lane routes on M1 to M5 and offers its supply on M5 straps.
if {$::env(MAX_ROUTING_LAYER) ne "M5"} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not M5"
}
if {[layer_number $::env(MIN_ROUTING_LAYER)] > 2} {
  fail "MIN_ROUTING_LAYER $::env(MIN_ROUTING_LAYER) leaves M1 and M2 unused"
}
set top_level [layer_number M5]
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        fail "pin [$term getName] on [$layer getName]"
      }
      if {[$term getSigType] in {POWER GROUND} && [$layer getName] ne "M5"} {
        fail "supply pin [$term getName] on [$layer getName], not M5"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[llength [$net getBTerms]] == 0} {
    fail "supply net [$net getName] has no pin"
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $top_level} {
        fail "[$net getName] has a strap on [[$wire getTechLayer] getName]"
        break
      }
    }
  }
}

# PINS
# Spine ports on the south edge in the order of the spine's buses, the clock and reset at its
# middle, the chain input on the west edge and the chain output on the east edge.
proc pin_box {name} {
  set term [[ord::get_db_block] findBTerm $name]
  if {$term eq "NULL"} {
    return {}
  }
  return [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
}

proc on_edge {box side} {
  set die [[ord::get_db_block] getDieArea]
  switch $side {
    south {return [expr {[$box yMin] == [$die yMin]}]}
    north {return [expr {[$box yMax] == [$die yMax]}]}
    west {return [expr {[$box xMin] == [$die xMin]}]}
    east {return [expr {[$box xMax] == [$die xMax]}]}
  }
}

set spine_groups {
  {pt_valid pt_second pt_flush pt_data* pt_credit}
  {fill_valid fill_data*}
  {tile_req_valid tile_req_x* tile_req_y*}
  {res_valid res_data* res_credit}
  {busy}
  {scan_en scan_in* scan_out*}
}
set sides {}
set spine {}
foreach group $spine_groups {
  foreach pattern $group {
    set names [lsort -dictionary [lmap term [$block getBTerms] {
      expr {[string match $pattern [$term getName]] ? [$term getName] : [continue]}
    }]]
    if {![llength $names]} {
      fail "no port matches $pattern"
    }
    lappend spine {*}$names
  }
}
foreach name $spine {
  dict set sides $name south
}
foreach name {clk rst_n} {
  dict set sides $name south
}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[string match cfg_in_* $name]} {
    dict set sides $name west
  } elseif {[string match cfg_out_* $name]} {
    dict set sides $name east
  } elseif {[$term getSigType] ni {POWER GROUND} && ![dict exists $sides $name]} {
    fail "port $name belongs to no edge of the plan"
  }
}

dict for {name side} $sides {
  set box [pin_box $name]
  if {$box eq ""} {
    fail "port $name has no pin"
  } elseif {![on_edge $box $side]} {
    fail "pin $name is not on the $side edge"
  }
}

set previous ""
foreach name $spine {
  set box [pin_box $name]
  if {$box eq ""} continue
  if {$previous ne "" && [$box xMin] <= [lindex $previous 1]} {
    fail "spine pin $name stands west of [lindex $previous 0]"
  }
  set previous [list $name [$box xMin]]
}
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
foreach name {clk rst_n} {
  set box [pin_box $name]
  if {$box ne "" && abs(([$box xMin] + [$box xMax]) / 2.0 - $middle) > 0.02 * [$die dx]} {
    fail "pin $name is [format %.1f [um [expr {([$box xMin] + [$box xMax]) / 2.0 - $middle}]]] um from the middle of the spine edge"
  }
}

# MACROS
# Tile banks in two rows of four at the north edge, each parity's set 0 mirrored (MY) west of its
# set 1 across a channel of about 20 um. The point memories face each other below them.
set banks {}
set memories {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 {lappend banks $inst}
    fakeram_256x64 {lappend memories $inst}
  }
}
if {[llength $banks] != 8 || [llength $memories] != 2} {
  fail "[llength $banks] tile banks and [llength $memories] point memories, not 8 and 2"
}
set macros [concat $banks $memories]

set pairs {}
foreach bank $banks {
  set indices [regexp -all -inline {\[([0-9]+)\\?\]} [$bank getName]]
  dict set pairs [lindex $indices 3] [lindex $indices 1] $bank
}

# A bank row counts as flush with the north edge when no row of cells fits above it.
set north_row 0
foreach parity [lsort [dict keys $pairs]] {
  if {[dict size [dict get $pairs $parity]] != 2} {
    fail "tile parity $parity has no pair of sets"
    continue
  }
  set west [dict get $pairs $parity 0]
  set east [dict get $pairs $parity 1]
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    fail "tile parity $parity stands [$west getOrient] and [$east getOrient], not MY and R0"
  }
  set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  if {$channel < 18 || $channel > 22} {
    fail "tile parity $parity faces across [format %.1f $channel] um, not about 20"
  }
  if {[[$west getBBox] yMin] != [[$east getBBox] yMin]} {
    fail "tile parity $parity does not stand in one row"
  }
  if {[$core yMax] - [[$west getBBox] yMax] < round(0.27 * $dbu)} {
    incr north_row
  }
}
if {$north_row != 2} {
  fail "$north_row tile pairs stand at the north edge of the core, not 2"
}
set lowest_bank [tcl::mathfunc::min {*}[lmap bank $banks {[$bank getBBox] yMin}]]
set orientations [lsort [lmap memory $memories {$memory getOrient}]]
if {$orientations ne {MY R0}} {
  fail "point memories stand $orientations, not MY and R0"
}
foreach memory $memories {
  if {[[$memory getBBox] yMax] > $lowest_bank} {
    fail "point memory [$memory getName] is not in the spine half"
  }
}

# KEEP-OUTS
# No row inside a macro's halo, and no row piece narrower than 14 um, which would get no tap.
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set keepouts [lmap inst $macros {
  lassign [corners [$inst getBBox]] x0 y0 x1 y1
  list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]
}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < round(14 * $dbu)} {
    fail "row [$row getName] is only [format %.2f [um [$box dx]]] um wide"
  }
  foreach keepout $keepouts {
    if {[overlap [corners $box] $keepout]} {
      fail "row [$row getName] runs into a macro halo"
      break
    }
  }
}

if {$stage eq "place"} {
  # UTILIZATION
  # The target is 52% after routing: standard cells, taps and macros over the core. Hold buffers
  # at the fakeram inputs, the clock tree and repair are expected to add about 2.5 points to the
  # placed figure, so placement must land between 47% and 51% for the routed lane to end near
  # the target. Outside that band the core is sized wrongly.
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
  }
  set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
  puts [format "utilization: %.1f%% of %.0f um2 of core" $utilization [expr {[um [$core dx]] * [um [$core dy]]}]]
  if {$utilization < 47.0 || $utilization > 51.0} {
    fail [format "utilization %.1f%% is outside 47%% to 51%%" $utilization]
  }

  # FLAVOURS
  # Logic cells only, without taps and fillers: at most 28% SLVT.
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} continue
    dict incr counts $flavour
  }
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  puts [format "flavours: %d cells, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
    [expr {100.0 * [dict get $counts L] / $cells}] [expr {100.0 * [dict get $counts R] / $cells}] \
    [expr {100.0 * [dict get $counts SL] / $cells}]]
  if {[dict get $counts SL] > 0.28 * $cells} {
    fail "[dict get $counts SL] of $cells cells are SLVT, over 28%"
  }

  # SCAN CHAINS
  # Each chain runs from scan_in[k] through the scan inputs of its flops to scan_out[k], across
  # the buffers that the flow put on either end.
  # Scan inputs and scan outputs that a net reaches, directly or through buffers.
  proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $inst
        } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
    return $found
  }

  set flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr flops
    }
  }
  set lengths {}
  set visited 0
  for {set chain 0} {$chain < 4} {incr chain} {
    set term [$block findBTerm "scan_in\[$chain\]"]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      fail "scan_in\[$chain\] is missing"
      continue
    }
    set loads [scan_loads [$term getNet]]
    set length 0
    while {[llength $loads] == 1 && ![string match scan_out* [lindex $loads 0]] && $length <= $flops} {
      incr length
      set loads [scan_loads [[[lindex $loads 0] findITerm QN] getNet]]
    }
    if {$loads ne [list "scan_out\[$chain\]"]} {
      fail "scan chain $chain ends after $length flops at [llength $loads] loads, not at scan_out\[$chain\]"
    }
    lappend lengths $length
    incr visited $length
  }
  puts "scan chains: [join $lengths { }] flops, $flops scan flops in all"
  if {$visited != $flops} {
    fail "the chains hold $visited of $flops scan flops"
  }
  if {[llength $lengths] == 4 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "scan chains are unbalanced: $lengths"
  }
  set plain 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
      incr plain
    }
  }
  if {$plain} {
    fail "$plain registers are not scan flops"
  }
}

# VERDICT
if {[llength $failures]} {
  foreach message $failures {
    puts "FAIL: $message"
  }
  puts "floorplan check: [llength $failures] failures in $database"
  exit 1
}
puts "floorplan check: $database passes"
