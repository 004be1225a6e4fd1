# Fails a placed database on an illegal macro, an illegal or unplaced cell, and a supply pin or
# supply net that is not connected.
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [$block getTech]
set core [$block getCoreArea]
set failures {}

proc corners {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# MACROS
# Fixed, inside the core, on the manufacturing grid and clear of each other.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
foreach inst $macros {
  set name [$inst getName]
  lassign [corners [$inst getBBox]] x0 y0 x1 y1
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    lappend failures "macro $name is not inside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    lassign [corners [$other getBBox]] u0 v0 u1 v1
    if {$other ne $inst && $x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# CELLS
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend failures "instance [$inst getName] is not placed"
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# SUPPLY
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  lappend failures "$unconnected supply pins of instances are on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} connected] || $connected != 1} {
    lappend failures "$net fails check_power_grid: $connected"
  }
}

# VERDICT
if {[llength $failures]} {
  foreach message $failures {
    puts "FAIL: $message"
  }
  exit 1
}
puts "placement check: [llength $macros] macros and [llength [$block getInsts]] instances pass"
