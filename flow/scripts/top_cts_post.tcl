# CLOCK TREE, AFTER THE BUILD
# The clock gates' branches are first brought to the ungated registers' mean. In each column the
# lanes then join the tap, and a delay chain ahead of the lanes or ahead of the column's register
# tree, whichever is early, brings the lanes' port registers (the lane's clk pin plus the latency
# its views report) to the mean arrival at the column's registers. Last, the free-clock registers
# at the west end are brought to the mean of all the top's registers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_wire_rc -clock -layer M6
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The trunk and the column tree are left to the builder's repair of long clock wires, before any
# arrival is measured.
repair_clock_nets
estimate_parasitics -placement

set STAGE_DELAY 16.0
set ::stage_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set root_gate [$block findInst u_clock.u_root_gate.u_icg]

proc slow_arrival {pin_name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  return [expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk slow] * 1e12}]
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Slow-corner arrival at every register of the top, with its clock pin.
proc top_arrivals {} {
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies ppu_lane] clk] {
    lappend found [list [sta::sta_to_db_pin $pin] [expr {[dict get $corners slow] * 1e12}]]
  }
  return $found
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc add_buffer {master name x y input_net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output
  return $output
}

# Puts a chain of the given length between net and the loads, replacing any chain of that name.
# The stages stand evenly spaced from the source point to (x, y), so no stage drives a long wire.
proc delay_chain {prefix net loads length x y {source_x ""} {source_y ""}} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach old [$block getNets] {
    if {[string match ${prefix}_*_clk [$old getName]]} {
      odb::dbNet_destroy $old
    }
  }
  if {$source_x eq ""} {
    set source_x $x
    set source_y $y
  }
  set data $net
  for {set stage 0} {$stage < $length} {incr stage} {
    set share [expr {$length > 1 ? double($stage) / ($length - 1) : 1.0}]
    set stage_x [expr {$source_x + $share * ($x - $source_x)}]
    set stage_y [expr {$source_y + $share * ($y - $source_y)}]
    set data [add_buffer $::stage_master ${prefix}_$stage $stage_x $stage_y $data]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $data
  }
}

# The first cell up the clock path of a pin that is a column tap or not a buffer or an inverter.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match column_tap_* [$inst getName]]} {
      return $inst
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# FAR LEAVES
# The builder's clusters can hold a few sinks far from the rest: in the first routed top one leaf
# buffer at the west end also drove two registers 130 and 150 um east of it, whose clock pins
# reached 191 ps of slew at TT against 60. A sink more than 40 um from its leaf driver gets a
# buffer of its own beside it, shared by the far sinks of that net within 20 um of each other.
set far_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set far_count 0
foreach net [$block getNets] {
  if {![string match clknet_leaf* [$net getName]]} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} continue
  set dbox [$driver getBBox]
  set dx [expr {([$dbox xMin] + [$dbox xMax]) / 2}]
  set dy [expr {([$dbox yMin] + [$dbox yMax]) / 2}]
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($x - $dx) + abs($y - $dy) > 40 * $dbu} {
      lappend far [list $iterm $x $y]
    }
  }
  while {[llength $far]} {
    lassign [lindex $far 0] first fx fy
    set group {}
    set rest {}
    foreach item $far {
      lassign $item iterm x y
      if {abs($x - $fx) + abs($y - $fy) <= 20 * $dbu} {
        lappend group $item
      } else {
        lappend rest $item
      }
    }
    set far $rest
    set sx 0
    set sy 0
    foreach item $group {
      incr sx [lindex $item 1]
      incr sy [lindex $item 2]
    }
    # The far sinks' buffer, still beside them, hangs from the net that feeds their leaf driver, so
    # that they stand about at the leaf level and not one stage and the far wire after it: fed from
    # the leaf's output, ten top registers of release 1.1 stood 20 ps after the lanes' latest pin.
    # A tap's or the H-tree's net keeps its load, since it feeds the lanes' leaves too.
    set leaf_input [[[$driver getInst] findITerm A] getNet]
    if {[regexp {^(column_tap_|column_tree_|gated_clk$|clock_trunk$)} [$leaf_input getName]]} {
      set leaf_input $net
    }
    puts "clock tree: far sinks of [$net getName] fed from [$leaf_input getName]"
    set output [add_buffer $far_master far_leaf_$far_count [expr {$sx / [llength $group]}] \
      [expr {$sy / [llength $group]}] $leaf_input]
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $output
    }
    incr far_count
  }
}
puts "clock tree: $far_count buffers for far leaf sinks"
estimate_parasitics -placement

# LATE LEAVES
# The builder's repair of long clock wires can leave leaf buffers of a column's register tree one
# stage and a long wire behind the rest: in release 1.2, five leaf buffers of column 0 at its east
# end (58 registers) hung from a repair buffer (BUFx16f) that the builder had put on a 213 um net
# from a branch buffer (BUFx8) 140 um west of them; they stood 40 ps after the column's mean at the
# tree step, and their registers were the top's 53 latest clock pins after routing (599.5 ps at
# SS, flat). Leaf buffers whose registers stand more than LATE_TOLERANCE after their column's mean,
# behind such a repair buffer, are fed instead by one new buffer of the branch buffer's type at
# their centroid, from the net that feeds the branch buffer, as the column's other leaves are fed
# through their branch buffers. A first build with a BUFx16f there brought them 30 ps before the
# mean, so a chain of delay stages after the new buffer then brings them to the column's mean
# within half a stage. A group that does not come at least 5 ps earlier so is put back as it was.
set LATE_TOLERANCE 20.0
proc leaf_arrivals {} {
  set by_leaf {}
  set by_column {}
  foreach entry [top_arrivals] {
    lassign $entry iterm arrival
    set source [clock_source $iterm]
    if {$source eq "" || ![string match column_tap_* [$source getName]]} continue
    dict lappend by_column [$source getName] $arrival
    set leaf [[[$iterm getNet] getFirstOutput] getInst]
    dict lappend by_leaf [$leaf getName] [list [$source getName] $arrival]
  }
  return [list $by_leaf $by_column]
}
proc group_mean {by_leaf leaves} {
  set arrivals {}
  foreach leaf $leaves {
    foreach entry [dict get $by_leaf [$leaf getName]] {
      lappend arrivals [lindex $entry 1]
    }
  }
  return [mean_of $arrivals]
}
lassign [leaf_arrivals] by_leaf by_column
set late_groups {}
set late_columns {}
dict for {name entries} $by_leaf {
  set column [lindex $entries 0 0]
  set mean [mean_of [lmap entry $entries {lindex $entry 1}]]
  set column_mean [mean_of [dict get $by_column $column]]
  if {$mean - $column_mean <= $LATE_TOLERANCE} continue
  set leaf [$block findInst $name]
  set input [$leaf findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
  set repair [[[$input getNet] getFirstOutput] getInst]
  puts [format "clock tree: leaf %s of %s, %d registers, %.1f ps after the column's mean (%.1f ps), fed by %s" \
    $name $column [llength $entries] [expr {$mean - $column_mean}] $column_mean [$repair getName]]
  if {![regexp {^wire[0-9]+$} [$repair getName]]} continue
  dict lappend late_groups [$repair getName] $leaf
  dict set late_columns [$repair getName] $column
}
set late_count 0
dict for {repair_name leaves} $late_groups {
  set repair [$block findInst $repair_name]
  set column [dict get $late_columns $repair_name]
  set before [group_mean $by_leaf $leaves]
  set branch [[[$repair findITerm A] getNet] getFirstOutput]
  if {$branch eq "NULL" || [[$branch getInst] findITerm A] eq "NULL"} {
    puts "clock tree: late leaves of $repair_name kept: no branch buffer ahead of it"
    continue
  }
  set branch [$branch getInst]
  set source_net [[$branch findITerm A] getNet]
  set sx 0
  set sy 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set sx [expr {$sx + $x / [llength $leaves]}]
    set sy [expr {$sy + $y / [llength $leaves]}]
  }
  set old_nets [lmap leaf $leaves {[$leaf findITerm A] getNet}]
  set name late_leaf_$late_count
  set output [add_buffer [$branch getMaster] $name $sx $sy $source_net]
  set loads [lmap leaf $leaves {$leaf findITerm A}]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  set length 0
  foreach round {1 2 3 4} {
    estimate_parasitics -placement
    lassign [leaf_arrivals] by_leaf by_column
    set after [group_mean $by_leaf $leaves]
    set column_mean [mean_of [dict get $by_column $column]]
    set error [expr {$after - $column_mean}]
    puts [format "clock tree: late leaves of %s from %s, round %d: %.1f ps against the column's mean %.1f ps, %d stages" \
      $repair_name [$source_net getName] $round $after $column_mean $length]
    set change [expr {round(-$error / $STAGE_DELAY)}]
    if {abs($error) <= $STAGE_DELAY / 2 || $round == 4 || $length + $change < 0} break
    incr length $change
    delay_chain ${name}_delay $output $loads $length $sx $sy
  }
  if {$after > $before - 5.0} {
    foreach iterm $loads old $old_nets {
      $iterm disconnect
      $iterm connect $old
    }
    delay_chain ${name}_delay $output {} 0 $sx $sy
    odb::dbInst_destroy [$block findInst $name]
    odb::dbNet_destroy $output
    estimate_parasitics -placement
    puts [format "clock tree: late leaves of %s kept: %.1f ps fed from %s, %.1f ps as they were" \
      $repair_name $after [$source_net getName] $before]
    continue
  }
  puts [format "clock tree: %d late leaves of %s fed by %s and %d stages from %s: %.1f ps, %.1f ps before" \
    [llength $leaves] $repair_name $name $length [$source_net getName] $after $before]
  incr late_count
}
puts "clock tree: $late_count buffers for late leaves"

# LANE LATENCY
set file [open $::env(LANE_VIEWS)/ppu_lane_slow.latency]
if {![regexp {port_register_latency_ps ([0-9.]+)} [read $file] -> lane_latency]} {
  error "no port register latency in $::env(LANE_VIEWS)/ppu_lane_slow.latency"
}
close $file

# GATED BRANCHES
# The tree builder leaves the gated branches unbalanced. Each gate gets a delay chain ahead of its
# clock pin that brings its registers to the mean arrival of the ungated registers. A branch gets a
# stage only when it is more than 12 ps off, since a stage takes about 18 ps at SS. With a 10 ps
# limit, the far-leaf trial gave one stage each to three merge branches 10.1 to 10.5 ps early,
# which left them about 8 ps late, and hold repair after the tree then put 164 buffers on the scan
# hops into them from the branches beside them (39 without the stages).
set GATE_TOLERANCE 12.0
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ne $root_gate} {
    lappend gates $inst
  }
}
set gate_lengths {}
set gate_nets {}
foreach round {1 2 3} {
  estimate_parasitics -placement
  set by_source {}
  set ungated {}
  foreach entry [top_arrivals] {
    lassign $entry iterm arrival
    set source [clock_source $iterm]
    if {$source eq ""} continue
    if {[string match column_tap_* [$source getName]]} {
      lappend ungated $arrival
    } else {
      dict lappend by_source [$source getName] $arrival
    }
  }
  set ungated_mean [mean_of $ungated]
  set worst 0.0
  set index 0
  set errors {}
  foreach gate $gates {
    set name [$gate getName]
    incr index
    if {![dict exists $by_source $name]} continue
    set error [expr {[mean_of [dict get $by_source $name]] - $ungated_mean}]
    lappend errors [format %.1f $error]
    set worst [expr {max($worst, abs($error))}]
    set length [expr {[dict exists $gate_lengths $name] ? [dict get $gate_lengths $name] : 0}]
    if {$round < 3 && abs($error) > $GATE_TOLERANCE} {
      set clock_pin [$gate findITerm CLK]
      if {![dict exists $gate_nets $name]} {
        dict set gate_nets $name [$clock_pin getNet]
      }
      set length [expr {max(0, $length - round($error / $STAGE_DELAY))}]
      lassign [$gate getLocation] x y
      delay_chain gate_delay_$index [dict get $gate_nets $name] [list $clock_pin] $length $x $y
      dict set gate_lengths $name $length
    }
  }
  puts [format "clock tree: round %d, ungated registers %.1f ps, worst gated branch %.1f ps off, %d stages" \
    $round $ungated_mean $worst [tcl::mathop::+ 0 {*}[dict values $gate_lengths]]]
  puts "clock tree: round $round, gated branches off by $errors ps"
  if {$worst <= $GATE_TOLERANCE} break
}

# LANES
# The column's register tree hangs from the tap through top_delay_c and its two lane leaves through
# lane_delay_c, whichever side is early getting the stages.
for {set column 0} {$column < 4} {incr column} {
  set tap [$block findInst column_tap_$column]
  set tap_net [[$tap findITerm Y] getNet]
  set register_loads [lmap iterm [$tap_net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  set lanes [list [dict get $::lane_leaves $column] [dict get $::lane_leaves [expr {7 - $column}]]]
  set lane_pins [list [dict get $::lane_clock_pins $column] [dict get $::lane_clock_pins [expr {7 - $column}]]]
  foreach iterm $lanes {
    $iterm connect $tap_net
  }
  lassign [$tap getLocation] tap_x tap_y
  set lane_length 0
  set top_length 0
  foreach round {1 2 3 4} {
    estimate_parasitics -placement
    set registers {}
    foreach entry [top_arrivals] {
      lassign $entry iterm arrival
      set source [clock_source $iterm]
      if {$source ne "" && [$source getName] eq "column_tap_$column"} {
        lappend registers $arrival
      }
    }
    set top [mean_of $registers]
    set lane [expr {[mean_of [lmap iterm $lane_pins {slow_arrival [[$iterm getInst] getName]/clk}]] + $lane_latency}]
    set error [expr {$lane - $top}]
    puts [format "clock tree: column %d, round %d, registers %.1f ps, lane port registers %.1f ps (pins + %.1f), %d lane and %d register stages" \
      $column $round $top $lane $lane_latency $lane_length $top_length]
    if {abs($error) <= 10 || $round == 4} break
    set change [expr {round(abs($error) / $STAGE_DELAY)}]
    if {$error < 0} {
      if {$top_length > 0} {
        set top_length [expr {max(0, $top_length - $change)}]
      } else {
        incr lane_length $change
      }
    } else {
      if {$lane_length > 0} {
        set lane_length [expr {max(0, $lane_length - $change)}]
      } else {
        incr top_length $change
      }
    }
    delay_chain lane_delay_$column $tap_net $lanes $lane_length $tap_x $tap_y
    delay_chain top_delay_$column $tap_net $register_loads $top_length $tap_x [expr {$tap_y - 2 * $dbu}]
  }
}

# COLUMNS TO ONE TARGET
# Each column is balanced within itself above, but the columns' branches from the root differ: in
# the second routed top the east column's registers stood 56 ps before the latest column's at SS,
# and the fill bus's input registers among them missed port skew and their input budget. A chain
# ahead of each early column's tap brings its lanes' port registers (the mean of its two lanes'
# clk pins plus the lanes' latency) to the latest column's; the latest column, which sets the
# insertion delay, stays as it is. The column's own registers follow, since they were brought to
# its lanes above. The release top took the means over every top register below each tap instead
# (gated branches included): those had not been balanced to the lanes, the target chased the
# latest column up by 27 ps in three rounds, and the lanes of the western columns came 50 to 69 ps
# late after routing (lane skew 135.3 ps flat at SS). The top registers' column means are printed
# beside the lanes' for the record.
proc column_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match column_tap_* [$inst getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || $inst eq $::root_gate} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
set ::root_gate $root_gate
set column_parents {}
set column_lengths {0 0 0 0}
for {set column 0} {$column < 4} {incr column} {
  dict set column_parents $column [[[$block findInst column_tap_$column] findITerm A] getNet]
}
foreach round {1 2 3 4} {
  estimate_parasitics -placement
  set by_column {}
  foreach entry [top_arrivals] {
    lassign $entry iterm arrival
    if {[regexp {^column_tap_([0-3])$} [column_of $iterm] -> column]} {
      dict lappend by_column $column $arrival
    }
  }
  set register_means [lmap column {0 1 2 3} {mean_of [dict get $by_column $column]}]
  set means {}
  foreach column {0 1 2 3} {
    set pins [list [dict get $::lane_clock_pins $column] [dict get $::lane_clock_pins [expr {7 - $column}]]]
    lappend means [expr {[mean_of [lmap iterm $pins {slow_arrival [[$iterm getInst] getName]/clk}]] + $lane_latency}]
  }
  set target [tcl::mathfunc::max {*}$means]
  puts [format "clock tree: round %d, column means %s ps (lanes' port registers), %s ps (top registers), target %.1f ps, column stages %s" \
    $round [join [lmap mean $means {format %.1f $mean}] " "] \
    [join [lmap mean $register_means {format %.1f $mean}] " "] $target $column_lengths]
  set changed 0
  for {set column 0} {$column < 4} {incr column} {
    set error [expr {$target - [lindex $means $column]}]
    if {abs($error) <= 10 || $round == 4} continue
    set length [expr {max(0, [lindex $column_lengths $column] + round($error / $STAGE_DELAY))}]
    if {$length == [lindex $column_lengths $column]} continue
    set tap [$block findInst column_tap_$column]
    lassign [$tap getLocation] tap_x tap_y
    delay_chain column_delay_$column [dict get $column_parents $column] [list [$tap findITerm A]] \
      $length $tap_x $tap_y
    lset column_lengths $column $length
    set changed 1
  }
  if {!$changed} break
}

# FREE BRANCH
# The wake-up registers at the west end hang from the trunk at the root gate's clock input. Their
# branch copies the path from the root gate to the column-0 register nearest them, cell for cell
# and place for place, so that it holds the same share of wire delay as the gated tree and tracks
# it from SS to FF: a chain of small buffers, balanced at SS in the second routed top, ran 51 ps
# early at FF, and its registers' paths into gated registers missed hold by up to 35.5 ps. Small
# buffers beside the registers then make up the rest at SS.
set free_loads $::free_clock_pins
set free_net [[$root_gate findITerm CLK] getNet]
set free_x 0
set free_y 0
foreach iterm $free_loads {
  lassign [iterm_centre $iterm] x y
  set free_x [expr {$free_x + $x / [llength $free_loads]}]
  set free_y [expr {$free_y + $y / [llength $free_loads]}]
}
estimate_parasitics -placement
set nearest ""
set nearest_distance 0
foreach entry [top_arrivals] {
  set iterm [lindex $entry 0]
  set source [clock_source $iterm]
  if {$source eq "" || [$source getName] ne "column_tap_0"} continue
  lassign [iterm_centre $iterm] x y
  set distance [expr {abs($x - $free_x) + abs($y - $free_y)}]
  if {$nearest eq "" || $distance < $nearest_distance} {
    set nearest $iterm
    set nearest_distance $distance
  }
}
if {$nearest eq ""} {
  error "free branch: no register below column_tap_0"
}
set model {}
set net [$nearest getNet]
while {1} {
  set inst [[$net getFirstOutput] getInst]
  if {$inst eq $root_gate} break
  set model [linsert $model 0 $inst]
  set net [[$inst findITerm A] getNet]
}
set data $free_net
set free_stages {}
set index 0
foreach inst $model {
  lassign [$inst getLocation] x y
  if {$index == [llength $model] - 1} {
    set x $free_x
    set y $free_y
  }
  set data [add_buffer [$inst getMaster] free_copy_$index $x $y $data]
  lappend free_stages free_copy_$index
  incr index
}
set copy_net $data
foreach iterm $free_loads {
  $iterm disconnect
  $iterm connect $copy_net
}
puts [format "clock tree: free branch copies %d cells of the path to %s, %.0f um from the wake-up registers" \
  [llength $model] [[$nearest getInst] getName] [expr {double($nearest_distance) / $dbu}]]
set free_length 0
foreach round {1 2 3 4} {
  estimate_parasitics -placement
  set top [mean_of [lmap entry [top_arrivals] {lindex $entry 1}]]
  set free [mean_of [lmap iterm $free_loads {slow_arrival [[$iterm getInst] getName]/CLK}]]
  puts [format "clock tree: round %d, free-clock registers %.1f ps, top registers %.1f ps, %d extra stages" \
    $round $free $top $free_length]
  set change [expr {round(($top - $free) / $STAGE_DELAY)}]
  if {abs($top - $free) <= 10 || $round == 4 || $free_length + $change < 0} break
  incr free_length $change
  delay_chain free_delay $copy_net $free_loads $free_length $free_x $free_y
}
for {set stage 0} {$stage < $free_length} {incr stage} {
  lappend free_stages free_delay_$stage
}

# The same comparison at the fast corner, for the record.
proc fast_arrival {pin_name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  return [expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk fast] * 1e12}]
}
set fast_top [mean_of [lmap entry [dict values [dict get [::clock_arrival::latencies ppu_lane] clk]] \
  {expr {[dict get $entry fast] * 1e12}}]]
set fast_free [mean_of [lmap iterm $free_loads {fast_arrival [[$iterm getInst] getName]/CLK}]]
puts [format "clock tree: at FF, free-clock registers %.1f ps, top registers %.1f ps" $fast_free $fast_top]

# ROOT GATE ENABLE
# The register that drives the root gate's enable launched at the end of the free branch, and the
# gate samples it at the trunk, some 540 ps earlier: in flat timing of the first routed top that
# path missed setup by 63 ps at SS. Its clock is taken instead from the last stage of the branch
# that arrives 250 ps or more before the top's mean, and the register stands beside that stage:
# in the second routed top it stayed at the west end, and the unbuffered clock wire to it gave
# 607 ps of slew. Its inputs come from the wake-up registers and the sleep register through one
# gate, so they keep over 500 ps of setup, and their hold gains what the enable's clock moves
# forward.
set enable_pin {}
foreach iterm $free_loads {
  if {[string match *gate_enable* [[$iterm getInst] getName]]} {
    set enable_pin $iterm
  }
}
if {$enable_pin eq ""} {
  error "no gate_enable register among the free-clock registers"
}
set enable_stage ""
foreach stage [lreverse $free_stages] {
  set arrival [slow_arrival $stage/Y]
  if {$arrival <= $top - 250} {
    set enable_stage $stage
    break
  }
}
set enable_inst [$enable_pin getInst]
$enable_pin disconnect
if {$enable_stage eq ""} {
  $enable_pin connect $free_net
  lassign [$root_gate getLocation] x y
  set arrival [slow_arrival [$root_gate getName]/CLK]
} else {
  $enable_pin connect [[[$block findInst $enable_stage] findITerm Y] getNet]
  lassign [[$block findInst $enable_stage] getLocation] x y
}
$enable_inst setLocation $x $y
$enable_inst setPlacementStatus PLACED
# Its data wires, from the west end and to the root gate at the spine centre, were buffered for the
# old place; the flow's design repair buffers them again (a first trial without it left the wire
# to the gate's enable unbuffered, 1.5 ns of slew at placement parasitics).
estimate_parasitics -placement
repair_design_helper
estimate_parasitics -placement
puts [format "clock tree: %s from %s, %.1f ps at the stage, %.1f ps at its clock pin" \
  [$enable_inst getName] [expr {$enable_stage eq "" ? "the root gate's input" : $enable_stage}] \
  $arrival [slow_arrival [$enable_inst getName]/CLK]]

# REPAIR
# The SDC is read again, so that the port budgets count from the balanced trees.
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] hold_cells.tcl]
repair_timing_with_hold_cells
detailed_placement
check_placement -verbose

# The trunk and the H-tree are routed now, before the signal nets (top_tree_route.tcl).
source [file join [file dirname [info script]] top_tree_route.tcl]
