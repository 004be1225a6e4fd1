# Eight chains, one for each lane. Chain k runs from scan_in[k] through a share of the top's
# registers into lane k's first chain; the lane's four chains are joined in the netlist and its
# last one drives scan_out[k]. The top's registers are cut by location into the eight shares (four
# columns by x, each column split at the spine's centre line between its upper and lower lane), and
# each share is walked in bands of rows from the end nearest the scan input pin to the end nearest
# the lane's scan input.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The net that feeds scan data into the chain, behind the input buffer if the port has one.
proc chain_head {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

proc pin_centre {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# LANES
set lanes {}
foreach inst [$block getInsts] {
  if {[regexp {^u_lane([0-7])$} [$inst getName] -> number]} {
    dict set lanes $number $inst
  }
}
if {[dict size $lanes] != 8} {
  error "expected 8 lanes, found [dict size $lanes]"
}

# FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set total [llength $flops]
if {$total < 8} {
  error "only $total scan flops at the top"
}

# SHARES
# Lanes 0 to 3 stand in the upper row from west to east and lanes 7 to 4 below them.
set core [$block getCoreArea]
set centre [expr {([$core yMin] + [$core yMax]) / 2}]
set flops [lsort -integer -index 1 $flops]
set shares {}
for {set column 0} {$column < 4} {incr column} {
  set members [lrange $flops [expr {$column * $total / 4}] [expr {($column + 1) * $total / 4 - 1}]]
  set members [lsort -integer -index 2 $members]
  set half [expr {[llength $members] / 2}]
  dict set shares [expr {7 - $column}] [lrange $members 0 [expr {$half - 1}]]
  dict set shares $column [lrange $members $half end]
}

set band [expr {round(5.0 * $dbu)}]
for {set chain 0} {$chain < 8} {incr chain} {
  set port "scan_in\[$chain\]"
  set lane [dict get $lanes $chain]
  set lane_input [$lane findITerm "scan_in\[0\]"]
  if {$lane_input eq "NULL"} {
    error "[$lane getName] has no scan_in\[0\]"
  }
  set share [dict get $shares $chain]

  # serpentine order, west to east
  set ordered {}
  set bands [lsort -integer -unique [lmap flop $share {expr {[lindex $flop 2] / $band}}]]
  set east 1
  foreach row $bands {
    set members [lmap flop $share {expr {[lindex $flop 2] / $band == $row ? $flop : [continue]}}]
    if {$east} {
      lappend ordered {*}[lsort -integer -index 1 $members]
    } else {
      lappend ordered {*}[lsort -integer -index 1 -decreasing $members]
    }
    set east [expr {!$east}]
  }

  # The chain enters at the end of the share nearer the scan input pin.
  lassign [pin_centre $port] px py
  lassign [lindex $ordered 0] first fx fy
  lassign [lindex $ordered end] last lx ly
  if {abs($lx - $px) + abs($ly - $py) < abs($fx - $px) + abs($fy - $py)} {
    set ordered [lreverse $ordered]
  }

  set data [chain_head $port]
  $lane_input disconnect
  foreach flop $ordered {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $data
    set data [[$inst findITerm QN] getNet]
    if {$data eq "NULL"} {
      set data [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $data
    }
  }
  $lane_input connect $data
  puts "scan chain $chain: [llength $ordered] top flops from $port into [$lane getName]/scan_in\[0\]"
}
