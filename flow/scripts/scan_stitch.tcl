# Four chains stitched by location. The flops are cut into as many vertical stripes as there are
# scan inputs, and each stripe is walked in bands of rows, from the spine up, turning at each band.
# The scan ports are timed in func too, so each chain starts at the flop nearest its scan input
# pin and ends at the flop nearest its scan output pin, and the long hops stay between flops.
set block [ord::get_db_block]

proc port_net {name} {
  return [[[ord::get_db_block] findBTerm $name] getNet]
}

# The net that feeds scan data into the chain, behind the input buffer if the port has one.
proc chain_head {name} {
  set net [port_net $name]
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

# Takes the flop nearest to a port's pin out of the list named by pool.
proc take_nearest {pool_name port} {
  upvar 1 $pool_name pool
  lassign [pin_centre $port] x y
  set best 0
  set best_distance inf
  set index 0
  foreach flop $pool {
    set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set flop [lindex $pool $best]
  set pool [lreplace $pool $best $best]
  return $flop
}

# The pin that will carry the chain's last flop to the scan output: the input of the output buffer
# if the port has one, else a new buffer at the pin in place of the tie cell that held the port low.
proc chain_tail {name index} {
  set block [ord::get_db_block]
  set net [port_net $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "$name has no driver"
  }
  set inst [$driver getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    set input [$inst findITerm A]
    set tie [[$input getNet] getFirstOutput]
  } else {
    set master [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)]
    set buffer [odb::dbInst_create $block $master scan_out_buffer_$index]
    $buffer setLocation {*}[pin_centre $name]
    $buffer setPlacementStatus PLACED
    set tie $driver
    set input [$buffer findITerm A]
  }
  if {![string match TIE* [[[$tie getInst] getMaster] getName]]} {
    error "$name is already driven by [[$tie getInst] getName]"
  }
  set tie_net [$tie getNet]
  odb::dbInst_destroy [$tie getInst]
  if {$tie_net ne $net} {
    odb::dbNet_destroy $tie_net
  } else {
    [$buffer findITerm Y] connect $net
  }
  return $input
}


set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}

set inputs [lsort -dictionary [lmap term [$block getBTerms] {
  expr {[string match {scan_in*} [$term getName]] ? [$term getName] : [continue]}
}]]
set outputs [lsort -dictionary [lmap term [$block getBTerms] {
  expr {[string match {scan_out*} [$term getName]] ? [$term getName] : [continue]}
}]]
set count [llength $inputs]
if {$count == 0 || $count != [llength $outputs]} {
  error "scan ports do not pair up: $inputs / $outputs"
}

set heads {}
set tails {}
for {set chain 0} {$chain < $count} {incr chain} {
  lappend heads [take_nearest flops [lindex $inputs $chain]]
  lappend tails [take_nearest flops [lindex $outputs $chain]]
}
set flops [lsort -integer -index 1 $flops]

set dbu [$block getDbUnitsPerMicron]
set band [expr {round(5.0 * $dbu)}]
set total [llength $flops]
for {set chain 0} {$chain < $count} {incr chain} {
  set first [expr {$chain * $total / $count}]
  set last [expr {($chain + 1) * $total / $count - 1}]
  set stripe [lrange $flops $first $last]

  # serpentine order
  set ordered {}
  set bands [lsort -integer -unique [lmap flop $stripe {expr {[lindex $flop 2] / $band}}]]
  set east 1
  foreach row $bands {
    set members [lmap flop $stripe {expr {[lindex $flop 2] / $band == $row ? $flop : [continue]}}]
    if {$east} {
      lappend ordered {*}[lsort -integer -index 1 $members]
    } else {
      lappend ordered {*}[lsort -integer -index 1 -decreasing $members]
    }
    set east [expr {!$east}]
  }

  set ordered [concat [list [lindex $heads $chain]] $ordered [list [lindex $tails $chain]]]
  set data [chain_head [lindex $inputs $chain]]
  foreach flop $ordered {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $data
    set data [[$inst findITerm QN] getNet]
    if {$data eq "NULL"} {
      set data [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $data
    }
  }

  [chain_tail [lindex $outputs $chain] $chain] connect $data
  puts "scan chain $chain: [llength $ordered] flops from [lindex $inputs $chain] to [lindex $outputs $chain]"
}
