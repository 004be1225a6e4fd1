# Eight chains, one for each lane. Chain k runs from scan_in[k] into the top register nearest that
# pin (its head), through a share of the top's registers into lane k's first chain; the lane's four
# chains are joined in the netlist, and its last one ends in the top register nearest scan_out[k]
# (its tail), which drives the pin. Head and tail keep the port paths short: in the first routed
# top the lanes' last flops drove the west-end pins from across the spine and missed the output
# budget by up to 291 ps. The other registers are cut by location into the eight shares (four
# columns by x, each column split at the spine's centre line between its upper and lower lane), and
# each share is walked in bands of rows from the end nearest the head to the end nearest the
# lane's scan input.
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

# The net that takes scan data out of the chain, ahead of the output buffer if the port has one.
proc chain_tail {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] && [string match BUF* [$master getName]]} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  return $net
}

# Takes out the buffers that repair put between a lane's scan output and the pin's buffer, so that
# the lane drives the net that feeds the pin's buffer.
proc collapse_buffers {net lane} {
  set block [ord::get_db_block]
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "[$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {$inst eq $lane} {
      return $net
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      error "[$net getName] is driven by [$inst getName], neither a buffer nor [$lane getName]"
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $input
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $input
    }
    odb::dbNet_destroy $net
    set net $input
  }
}

# Removes buffers whose output drives nothing, as those left behind by a rewired scan input.
proc remove_dangling_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set again 1
    }
  }
  return $removed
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
if {$total < 32} {
  error "only $total scan flops at the top"
}

# HEADS AND TAILS
# The free register nearest each scan pin, taken out of the shares.
proc nearest_flop {port} {
  upvar flops flops
  lassign [pin_centre $port] px py
  set best -1
  set distance 0
  for {set i 0} {$i < [llength $flops]} {incr i} {
    lassign [lindex $flops $i] inst x y
    set d [expr {abs($x - $px) + abs($y - $py)}]
    if {$best < 0 || $d < $distance} {
      set best $i
      set distance $d
    }
  }
  set flop [lindex $flops $best]
  set flops [lreplace $flops $best $best]
  return $flop
}
set heads {}
set tails {}
for {set chain 0} {$chain < 8} {incr chain} {
  dict set heads $chain [nearest_flop "scan_in\[$chain\]"]
  dict set tails $chain [nearest_flop "scan_out\[$chain\]"]
}
set total [llength $flops]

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

  # The share is entered at its end nearer the head.
  lassign [dict get $heads $chain] head px py
  lassign [lindex $ordered 0] first fx fy
  lassign [lindex $ordered end] last lx ly
  if {abs($lx - $px) + abs($ly - $py) < abs($fx - $px) + abs($fy - $py)} {
    set ordered [lreverse $ordered]
  }

  set data [chain_head $port]
  $lane_input disconnect
  foreach flop [list [dict get $heads $chain] {*}$ordered] {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $data
    set data [[$inst findITerm QN] getNet]
    if {$data eq "NULL"} {
      set data [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $data
    }
  }
  $lane_input connect $data

  # The lane's last chain output goes to the tail, whose output takes over the net that feeds the
  # pin (the port buffer's input, if the port has one).
  set out_net [collapse_buffers [chain_tail "scan_out\[$chain\]"] $lane]
  set lane_output NULL
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] eq $lane && [$iterm isOutputSignal]} {
      set lane_output $iterm
    }
  }
  if {$lane_output eq "NULL"} {
    error "scan_out\[$chain\] is not driven by [$lane getName]"
  }
  set tail [lindex [dict get $tails $chain] 0]
  set tail_in [odb::dbNet_create $block [$tail getName]_scan_in]
  $lane_output disconnect
  $lane_output connect $tail_in
  [$tail findITerm SI] connect $tail_in
  set tail_out [[$tail findITerm QN] getNet]
  if {$tail_out eq "NULL"} {
    [$tail findITerm QN] connect $out_net
  } else {
    # The tail's output already has loads: the pin's loads join that net.
    foreach iterm [$out_net getITerms] {
      $iterm disconnect
      $iterm connect $tail_out
    }
    foreach bterm [$out_net getBTerms] {
      $bterm disconnect
      $bterm connect $tail_out
    }
    odb::dbNet_destroy $out_net
  }
  puts "scan chain $chain: head [$head getName], [llength $ordered] top flops from $port into\
    [$lane getName]/scan_in\[0\], tail [$tail getName] to scan_out\[$chain\]"
}

puts "scan chains: [remove_dangling_buffers] buffers without loads removed"

# The scan enable's buffer tree is built once the chains stand.
source [file join [file dirname [info script]] top_scan_en_tree.tcl]
