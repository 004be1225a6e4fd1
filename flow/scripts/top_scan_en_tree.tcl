# SCAN ENABLE TREE
# scan_en reaches every scan flop, clock gate and lane of the top (about 10,600 pins). The flow's
# SDC keeps its setup out of repair, since it belongs to the 10 ns shift clock, and in the first
# routed top the slew repair had strung its loads on a chain of more than 40 buffers (shift setup
# missed by 4.86 ns). Here it gets a tree by location before the flow's repair: leaf buffers over
# tiles of the core, column buffers over groups of tiles, and one root, each at the centre of what
# it drives. Run after global placement; the flow legalises the new cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set leaf_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set mid_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set root_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
foreach master [list $leaf_master $mid_master $root_master] {
  if {$master eq "NULL"} {
    error "scan_en tree: a buffer master is missing"
  }
}
set leaf_tile [expr {round(40.0 * $dbu)}]
set leaf_limit 40
set mid_tile [expr {round(160.0 * $dbu)}]

# The net that carries scan_en into the block, behind its input buffer if the port has one.
set source_net [[$block findBTerm scan_en] getNet]
foreach iterm [$source_net getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set source_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
# The loads, found through any buffers that repair has already put on the net; those buffers are
# removed.
set loads {}
set buffers {}
set removed 0
set nets [list $source_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        if {[llength [$output getBTerms]]} {
          error "scan_en tree: [$inst getName] drives a port"
        }
        lappend nets $output
      }
      lappend buffers $inst
    } else {
      lappend loads $iterm
    }
  }
}
# They are destroyed in the order of their names. The database gives the numbers of destroyed
# instances to the ones created next, and every later step visits instances in number order; an
# order by the Tcl handles, which hold memory addresses, gave the tree's new buffers other numbers
# in every run, and the router's track assignment then another result (Top rebuild repeatability).
foreach name [lsort -unique [lmap inst $buffers {$inst getName}]] {
  set inst [$block findInst $name]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
if {[llength $loads] < 100} {
  error "scan_en tree: only [llength $loads] loads behind [$source_net getName]"
}

proc scan_en_place {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups the items ({object x y}) by tile, splitting a tile's group by x into parts of at most
# limit items.
proc scan_en_groups {items tile limit} {
  set tiles [dict create]
  foreach item $items {
    lassign $item object x y
    dict lappend tiles "[expr {$x / $tile}] [expr {$y / $tile}]" $item
  }
  set groups {}
  foreach key [lsort [dict keys $tiles]] {
    set members [lsort -integer -index 1 [dict get $tiles $key]]
    set parts [expr {([llength $members] + $limit - 1) / $limit}]
    set size [expr {([llength $members] + $parts - 1) / $parts}]
    for {set i 0} {$i < [llength $members]} {incr i $size} {
      lappend groups [lrange $members $i [expr {$i + $size - 1}]]
    }
  }
  return $groups
}

# Places a buffer of master at the centre of its group, drives the group from its output and
# returns the buffer's input as an item.
proc scan_en_buffer {master group level serial} {
  set block [ord::get_db_block]
  set sx 0
  set sy 0
  foreach item $group {
    lassign $item object x y
    incr sx $x
    incr sy $y
  }
  set cx [expr {$sx / [llength $group]}]
  set cy [expr {$sy / [llength $group]}]
  set name scan_en_${level}_$serial
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  foreach item $group {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm Y] connect $net
  set input [$inst findITerm A]
  return [list $input $cx $cy]
}

set items [lmap iterm $loads {list $iterm {*}[scan_en_place $iterm]}]
set leaves {}
set serial 0
foreach group [scan_en_groups $items $leaf_tile $leaf_limit] {
  lappend leaves [scan_en_buffer $leaf_master $group leaf [incr serial]]
}
set mids {}
set serial 0
foreach group [scan_en_groups $leaves $mid_tile 16] {
  lappend mids [scan_en_buffer $mid_master $group mid [incr serial]]
}
set root [scan_en_buffer $root_master $mids root 0]
[lindex $root 0] connect $source_net
puts "scan_en tree: $removed buffers removed, [llength $loads] loads, [llength $leaves] leaf buffers, [llength $mids] column\
  buffers, one root"
