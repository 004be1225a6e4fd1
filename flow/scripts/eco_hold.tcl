# ROUTED HOLD ECO: DELAY CELLS AT THE CAPTURING PINS
# Hold misses that the threshold-flavour ECO (eco_vt.tcl) leaves, on paths whose cells are all at
# the slowest flavour already, need added delay. This stage reads the level after that ECO with its
# own extraction for each corner, and puts one delay cell in front of each capturing pin that
# misses ECO_HOLD_MARGIN (ps) at any corner: the smallest of ECO_HOLD_CELLS that brings the pin to
# the margin while the new cell's input keeps ECO_HOLD_SETUP_KEEP (ps) of setup slack. The new cells
# are legalised with every other cell locked, and only the nets whose pins changed are routed
# again: each keeps its guides, which gain the gcells that the new pins stand in, and loses its
# wire; a new net gets guides over its pins' gcells. Every other net keeps its wire and guides.
# The level is read as sign-off reads it: the database, its extraction for each corner, then the
# sign-off's functional SDC (ECO_HOLD_SDC), whose port budgets count from the mean clock arrival
# that this extraction gives. The flow's own SDC fixes the reference register at the clock-tree
# step, and its clock can move tens of ps by the time the level is routed.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_HOLD_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file dirname [info script]]/eco_procs.tcl
eco_read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
source $::env(ECO_HOLD_SDC)
set_propagated_clock [all_clocks]

set start [clock seconds]
set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]

# TREE CELLS' SUPPLIES
# The global-route stage marks the tree's nets and cells dont_touch for its repair
# (top_grt_repair.tcl), and global_connect skips a dont_touch cell: in the first start of the
# release 1.3 run, 30 of the tree's cells left the finish stage with VDD and VSS on no net, which
# the sign-off grid check failed. The flags come off here, and the cells are connected.
set untouched 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    incr untouched
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}
global_connect
puts "eco_hold: dont_touch taken off $untouched cells, supplies connected"

set margin $::env(ECO_HOLD_MARGIN)
set setup_keep $::env(ECO_HOLD_SETUP_KEEP)
set cells $::env(ECO_HOLD_CELLS)
foreach cell $cells {
  if {[$db findMaster $cell] eq "NULL"} {
    error "eco_hold: no master $cell"
  }
}

# Worst slack of a corner (ps). A path object dies with the next search, so each is read at once.
proc eco_hold_worst {corner min_max} {
  set ends [find_timing_paths -path_delay $min_max -scenes $corner -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "eco_hold: no $min_max path at $corner"
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

proc eco_hold_report {tag} {
  foreach corner $::env(CORNERS) {
    set setup [eco_hold_worst $corner max]
    set hold [eco_hold_worst $corner min]
    puts [format "eco_hold %s: %s worst setup %.2f ps, worst hold %.2f ps" $tag $corner $setup $hold]
  }
}

# Capturing pins under the margin at any corner, with their worst slack (ps), from path objects read
# before any change.
# Capturing pins under the margin, and those whose worst hold path a lane launches under the lane
# margin, with the margin that each is held to (::eco_hold_targets).
proc eco_hold_ends {margin lane_margin} {
  set found {}
  set ::eco_hold_targets [dict create]
  foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max [expr {max($margin, $lane_margin)}] -sort_by_slack] {
    set slack [expr {[$end slack] * 1e12}]
    set pin [get_full_name [$end pin]]
    set target $margin
    if {[regexp {^u_lane[0-7]/} [get_full_name [get_property $end startpoint]]]} {
      set target [expr {max($margin, $lane_margin)}]
    }
    if {$slack < $target} {
      lappend found [list $pin $slack]
      dict set ::eco_hold_targets $pin $target
    }
  }
  return $found
}

proc eco_hold_min_slack {pin} {
  set slack [get_property [get_pins $pin] slack_min]
  return [expr {$slack eq "" || $slack eq "INF" ? 1e9 : $slack}]
}

proc eco_hold_max_slack {pin} {
  set slack [get_property [get_pins $pin] slack_max]
  return [expr {$slack eq "" || $slack eq "INF" ? 1e9 : $slack}]
}

proc eco_hold_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_hold_parasitics {} {
  estimate_parasitics -placement
  eco_read_spef $::eco_hold_spef
}

# Name of an object as SPEF writes it
proc eco_hold_spef_name {name} {
  regsub -all {([^A-Za-z0-9_])} $name {\\\1} escaped
  return $escaped
}

# Index of a name in the SPEF's name map, or the name itself where the map lacks it
# The database keeps a top-level bit net's name escaped already (res_data\[1338\]), so the name is
# looked up as it stands before it is escaped.
proc eco_hold_spef_index {map name} {
  set escaped [eco_hold_spef_name $name]
  foreach candidate [list $escaped $name] {
    set at [string first " $candidate\n" $map]
    if {$at >= 0} {
      return [string range $map [expr {[string last "\n" $map $at] + 1}] [expr {$at - 1}]]
    }
  }
  return $escaped
}

# Copy of a SPEF in which each moved load pin is replaced, on the net that it left, by the input of
# the cell put before it. Each move is {net load_pin new_pin} with the timer's names.
proc eco_hold_moved_spef {spef out moves} {
  set file [open $spef]
  set text [read $file]
  close $file
  set map [string range $text 0 [string first "\n*D_NET" $text]]
  foreach move $moves {
    lassign $move net load_pin new_pin
    set start [string first "\n*D_NET [eco_hold_spef_index $map $net] " $text]
    set end [string first "\n*END" $text $start]
    if {$start < 0 || $end < 0} {
      error "eco_hold: no *D_NET for $net in $spef"
    }
    set old [eco_hold_spef_index $map [file dirname $load_pin]]:[file tail $load_pin]
    set new [eco_hold_spef_name [file dirname $new_pin]]:[file tail $new_pin]
    set pattern "(\\s)[regsub -all {[][*\\.$]} $old {\\&}](?=\\s)"
    set section [string range $text $start $end]
    if {[regsub -all $pattern $section "\\1$new" section] == 0} {
      error "eco_hold: $load_pin not on $net in $spef"
    }
    set text [string replace $text $start $end $section]
  }
  set file [open $out w]
  puts -nonewline $file $text
  close $file
}

eco_hold_report before

# SETUP BY FLAVOUR, SLEW BY SIZE
# The threshold-flavour ECO reads the flow's SDC, whose port budgets count from the reference
# register that the clock-tree step chose, so it can pass an output path that sign-off's SDC, read
# here on the routed tree, misses: in the release 1.2 sign-off run it left treq_tile_y[5] at -2.67 ps
# at SS, and five pins at 320.2 to 331.4 ps of slew behind BUFx3 drivers of 130 um wires, which no
# flavour mends. With ECO_HOLD_SETUP_MARGIN set, each endpoint under that margin (ps) gets one
# combinational cell of its worst path, from the endpoint back, moved to the next faster flavour
# (the same layout, no wire changes), where every pin of the cell keeps ECO_HOLD_KEEP (ps) of hold.
# Registers keep their flavour: their outputs also start the scan hops, which this SDC (scan_en held
# at 0) does not time. The driver of each pin over its slew limit then steps to the next larger
# buffer of its flavour where its pins keep that hold; such cells are legalised and their nets
# routed again with the delay cells below. A pin on an input port's net has no driver inside the
# block (the SDC's BUFx2 drives the port), so its own buffer steps down instead to a size with less
# input capacitance: in the first top with the tree routed first, a BUFx12f repair buffer 128 um
# from its port read 329.5 ps at its input. Sign-off's shift mode is not timed here.
proc eco_hold_inst {name} {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    return "NULL"
  }
  return [sta::sta_to_db_inst $cell]
}

proc eco_hold_faster {master} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master]} {
      set name [string range $master 0 end-[string length $from]]$to
      return [expr {[$::db findMaster $name] ne "NULL" ? $name : ""}]
    }
  }
  return ""
}

# The next larger buffer of the same flavour, or "" for any other cell.
proc eco_hold_bigger {master} {
  if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_[A-Z]+)$} $master -> size flavour]} {
    return ""
  }
  set sizes {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
  set at [lsearch -exact $sizes $size]
  if {$at < 0 || $at + 1 >= [llength $sizes]} {
    return ""
  }
  set name [lindex $sizes [expr {$at + 1}]]$flavour
  return [expr {[$::db findMaster $name] ne "NULL" ? $name : ""}]
}

# The next smaller buffer of the flavour whose input loads its net less, for a pin at the end of
# an input port's wire, whose driver is the SDC's driving cell outside the block.
proc eco_hold_input_cap {master} {
  set pin [lindex [get_lib_pins -quiet */$master/A] 0]
  return [expr {$pin eq "" ? "" : [get_property $pin capacitance]}]
}

proc eco_hold_lighter {master} {
  if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_[A-Z]+)$} $master -> size flavour]} {
    return ""
  }
  set sizes {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
  set cap [eco_hold_input_cap $master]
  for {set at [expr {[lsearch -exact $sizes $size] - 1}]} {$at >= 0} {incr at -1} {
    set name [lindex $sizes $at]$flavour
    if {[$::db findMaster $name] eq "NULL"} continue
    set lighter [eco_hold_input_cap $name]
    if {$cap ne "" && $lighter ne "" && $lighter < $cap} {
      return $name
    }
  }
  return ""
}

proc eco_hold_inst_setup {name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc eco_hold_inst_hold {name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# An endpoint by name: a register's pin or an output port.
proc eco_hold_end {name} {
  set port [get_ports -quiet $name]
  if {[llength $port] > 0} {
    return $port
  }
  return [get_pins $name]
}

# The instances of the data path into an endpoint, from the launching register (or input) on, read
# from the checker's report of the path, since path objects die with the first change.
proc eco_hold_path_insts {end_pin} {
  sta::redirect_string_begin
  report_checks -path_delay max -to [eco_hold_end $end_pin] -format full -digits 2
  set text [sta::redirect_string_end]
  set names {}
  set data 0
  set end_inst [string range $end_pin 0 [expr {[string last / $end_pin] - 1}]]
  foreach line [split $text "\n"] {
    if {[string match "*clock network delay*" $line] || [string match "*input external delay*" $line]} {
      set data 1
      continue
    }
    if {[string match "*data arrival time*" $line]} {
      break
    }
    if {$data && [regexp {[v^]\s+(\S+)/(\S+)\s+\(\S+\)\s*$} $line -> inst pin]} {
      if {$inst ne $end_inst && $inst ni $names} {
        lappend names $inst
      }
    }
  }
  return $names
}

# The pins over their slew limit, read from the checker's own report.
proc eco_hold_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# Moves an instance to another master unless a pin of it then falls under the hold keep; 1 if it
# moved.
proc eco_hold_try {name to} {
  set inst [eco_hold_inst $name]
  set from [[$inst getMaster] getName]
  $inst swapMaster [$::db findMaster $to]
  if {[eco_hold_inst_hold $name] < $::env(ECO_HOLD_KEEP)} {
    $inst swapMaster [$::db findMaster $from]
    return 0
  }
  return 1
}

set flavoured {}
set resized {}
if {[env_var_exists_and_non_empty ECO_HOLD_SETUP_MARGIN]} {
  set setup_margin $::env(ECO_HOLD_SETUP_MARGIN)
  set misses [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $setup_margin]]
  puts "eco_hold before: $misses endpoints under the $setup_margin ps setup margin,\
    [llength [eco_hold_slew_pins]] pins over their slew limit"
  for {set round 1} {$round <= 20} {incr round} {
    set work {}
    foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $setup_margin -sort_by_slack] {
      lappend work [get_full_name [$end pin]]
    }
    set moved 0
    set tried [dict create]
    foreach end_pin $work {
      set slack [get_property [eco_hold_end $end_pin] slack_max]
      if {$slack ne "" && $slack ne "INF" && $slack >= $setup_margin} continue
      foreach name [lreverse [eco_hold_path_insts $end_pin]] {
        set inst [eco_hold_inst $name]
        if {$inst eq "NULL" || [dict exists $tried $name] || [[$inst getMaster] isSequential]} continue
        dict set tried $name 1
        set master [[$inst getMaster] getName]
        set faster [eco_hold_faster $master]
        if {$faster ne "" && [eco_hold_try $name $faster]} {
          lappend flavoured [list $name $master $faster]
          puts [format "eco_hold: %s %s -> %s for setup at %s, %.2f -> %.2f ps" $name $master $faster \
            $end_pin $slack [get_property [eco_hold_end $end_pin] slack_max]]
          incr moved
          break
        }
      }
    }
    puts "eco_hold setup round $round: [llength $work] endpoints under the margin, $moved cells moved"
    if {$moved == 0} break
  }
  for {set round 1} {$round <= 4} {incr round} {
    set pins [eco_hold_slew_pins]
    set moved 0
    set tried [dict create]
    foreach pin $pins {
      set net [get_nets -of_objects [get_pins $pin]]
      set drivers [get_pins -of_objects $net -filter "direction == output"]
      if {[llength $drivers] == 0 && [llength [get_ports -quiet -of_objects $net]] > 0} {
        set name [get_full_name [[get_pins $pin] instance]]
        if {[dict exists $tried $name]} continue
        dict set tried $name 1
        set inst [eco_hold_inst $name]
        if {$inst eq "NULL"} continue
        set master [[$inst getMaster] getName]
        set lighter [eco_hold_lighter $master]
        if {$lighter eq ""} {
          puts "eco_hold: $pin over its slew limit on an input port's net, $name ($master) has no lighter size here"
          continue
        }
        # A lighter buffer adds delay, so hold can only gain; it is kept unless a pin of it falls
        # under the hold keep below its own figure, or under the setup margin below its own.
        set hold [eco_hold_inst_hold $name]
        set setup [eco_hold_inst_setup $name]
        $inst swapMaster [$::db findMaster $lighter]
        set hold_after [eco_hold_inst_hold $name]
        set setup_after [eco_hold_inst_setup $name]
        if {($hold_after < $::env(ECO_HOLD_KEEP) && $hold_after < $hold) || \
            ($setup_after < $setup_margin && $setup_after < $setup)} {
          $inst swapMaster [$::db findMaster $master]
          puts [format "eco_hold: %s kept as %s, as %s its hold %.2f ps and setup %.2f ps" $name $master \
            $lighter $hold_after $setup_after]
        } else {
          lappend resized [list $name $master $lighter]
          puts "eco_hold: $name $master -> $lighter for the slew at its own pin $pin on an input port's net"
          incr moved
        }
        continue
      }
      foreach driver $drivers {
        set name [get_full_name [$driver instance]]
        if {[dict exists $tried $name]} continue
        dict set tried $name 1
        set inst [eco_hold_inst $name]
        if {$inst eq "NULL"} continue
        set master [[$inst getMaster] getName]
        set bigger [eco_hold_bigger $master]
        if {$bigger eq ""} {
          puts "eco_hold: $pin over its slew limit, its driver $name ($master) has no larger size here"
          continue
        }
        if {[eco_hold_try $name $bigger]} {
          lappend resized [list $name $master $bigger]
          puts "eco_hold: $name $master -> $bigger for the slew at $pin"
          incr moved
        }
      }
    }
    puts "eco_hold slew round $round: [llength $pins] pins over the limit, $moved drivers resized"
    if {$moved == 0} break
  }
  puts "eco_hold after setup and slew: [llength [find_timing_paths -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]] endpoints miss setup, [llength [eco_hold_slew_pins]] pins over\
    their slew limit, [llength $flavoured] cells to a faster flavour, [llength $resized] drivers resized"
  eco_hold_report "after setup and slew"
}

# LANE PATHS
# Flat timing reads hold on paths from a lane's port registers into the top worse than this stage,
# which sees the lanes as their views: in the first top with the tree routed first, res_data of
# lanes 3 and 4 into the merge's capture registers read down to +0.15 ps at SS flat, where the
# views gave +14.5 ps (the lane's clock-to-output arc 11 ps slower than the flat path) and 11 to
# 13 ps at FF. Pins whose worst hold path a lane launches are held to ECO_HOLD_LANE_MARGIN.
set lane_margin [expr {[env_var_exists_and_non_empty ECO_HOLD_LANE_MARGIN] ? $::env(ECO_HOLD_LANE_MARGIN) : $margin}]
set ends [eco_hold_ends $margin $lane_margin]
set lane_ends [llength [lsearch -all -exact [dict values $::eco_hold_targets] [expr {max($margin, $lane_margin)}]]]
puts "eco_hold before: [llength $ends] capturing pins under the $margin ps margin or, launched by a lane,\
  the $lane_margin ps lane margin ($lane_ends of them)"
if {[llength $ends] == 0 && [llength $flavoured] == 0 && [llength $resized] == 0} {
  if {$untouched > 0} {
    orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_HOLD_OUT).odb
    puts "eco_hold: nothing to mend, written with the supplies of $untouched cells connected"
  } else {
    puts "eco_hold: nothing to mend, the database stays as it is"
  }
  exit
}

# INSERTION
# insert_buffer puts the cell at the pin and moves the pin to a net of its own.
set added {}
set index 0
set ports 0
foreach item $ends {
  lassign $item pin slack
  if {[llength [get_ports -quiet $pin]] > 0} {
    puts "eco_hold: $pin is an output port, left as it is"
    incr ports
    continue
  }
  set sta_pin [get_pins $pin]
  set iterm [sta::sta_to_db_pin $sta_pin]
  set old_net [[$iterm getNet] getName]
  lassign [eco_hold_centre [$iterm getBBox]] x y
  set name eco_hold_$index
  insert_buffer -buffer_cell [lindex $cells 0] -load_pins $sta_pin \
    -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] \
    [expr {$y / double([$block getDbUnitsPerMicron])}]] -buffer_name $name -net_name ${name}_net
  # The cell's name as the resizer gave it, from the pin's new driver.
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || [[$iterm getNet] getName] eq $old_net} {
    error "eco_hold: no cell was put before $pin"
  }
  set name [[$driver getInst] getName]
  lappend added [list $name $pin $old_net $slack]
  incr index
}

# The extraction predates the new cells, and the timer drops the wire to any load pin that its
# SPEF net does not name. Each moved pin's wire on the old net now ends at the new cell's input,
# which stands where the pin was, so the stage reads a copy of the SPEF that names that input.
set moves {}
foreach item $added {
  lassign $item name pin old_net
  lappend moves [list $old_net $pin $name/A]
}
set ::eco_hold_spef $::env(OBJECTS_DIR)/eco_hold.spef
eco_hold_moved_spef $::env(ECO_SPEF) $::eco_hold_spef $moves
eco_hold_parasitics

# SIZES
# Each new cell steps to the next, slower one of the list while its pin misses the margin and
# its input keeps the setup slack asked for; a step that breaks setup is taken back.
set step [dict create]
foreach item $added {
  dict set step [lindex $item 0] 0
}
for {set round 1} {$round < [llength $cells]} {incr round} {
  set changed 0
  foreach item $added {
    lassign $item name pin
    set hold [eco_hold_min_slack $pin]
    set level [dict get $step $name]
    if {$hold >= [dict get $::eco_hold_targets $pin] || $level + 1 >= [llength $cells]} continue
    set inst [$block findInst $name]
    $inst swapMaster [$db findMaster [lindex $cells [expr {$level + 1}]]]
    set setup [eco_hold_max_slack $name/A]
    if {$setup < $setup_keep || [eco_hold_min_slack $pin] <= $hold} {
      $inst swapMaster [$db findMaster [lindex $cells $level]]
      continue
    }
    dict set step $name [expr {$level + 1}]
    incr changed
  }
  puts "eco_hold round $round: $changed cells changed"
  if {$changed == 0} break
}
foreach item $added {
  lassign $item name pin old_net slack
  set inst [$block findInst $name]
  puts [format "eco_hold: %s %s before %s, hold %.2f -> %.2f ps, setup at its input %.2f ps" $name \
    [[$inst getMaster] getName] $pin $slack [eco_hold_min_slack $pin] \
    [eco_hold_max_slack $name/A]]
}
eco_hold_report sized

# PLACEMENT
# Fill out, the new cells legalised with every other cell held; the fill comes back after routing.
remove_fillers
set new_cells [dict create]
foreach item [concat $added $resized] {
  dict set new_cells [lindex $item 0] 1
}
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]]} continue
  set status [$inst getPlacementStatus]
  if {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement -max_displacement {40 8}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
eco_hold_parasitics
eco_hold_report placed

# GUIDES AND WIRES
# The gcell boxes that a pin stands in, and guides on M1 to M3 over the box around a list of pins.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
proc eco_hold_cell_of {coords value} {
  set low [lindex $coords 0]
  foreach edge $coords {
    if {$edge > $value} break
    set low $edge
  }
  set index [lsearch -exact $coords $low]
  set high [expr {$index + 1 < [llength $coords] ? [lindex $coords [expr {$index + 1}]] : $low + ($low - [lindex $coords [expr {$index - 1}]])}]
  return [list $low $high]
}
proc eco_hold_guides {net iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [eco_hold_centre [$iterm getBBox]] x y
    lappend xs {*}[eco_hold_cell_of $::grid_x $x]
    lappend ys {*}[eco_hold_cell_of $::grid_y $y]
  }
  set box [odb::Rect]
  $box init [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::max {*}$ys]
  foreach {layer via} {M1 M2 M2 M3 M3 M2} {
    set guide [odb::dbGuide_create $net [$::tech findLayer $layer] [$::tech findLayer $via] $box 0]
    if {$layer eq "M1"} {
      $guide setIsConnectedToTerm 1
    }
  }
}
set to_route {}
foreach item $added {
  lassign $item name pin old_net
  set inst [$block findInst $name]
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  set load [sta::sta_to_db_pin [get_pins $pin]]
  set net [$block findNet $old_net]
  eco_hold_guides $net [list $input $load]
  set new_net [$output getNet]
  eco_hold_guides $new_net [list $output $load]
  foreach changed [list $net $new_net] {
    set wire [$changed getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend to_route [$changed getName]
  }
}
# A resized driver's two nets get guides over its pins' gcells and lose their wires.
foreach item $resized {
  set inst [$block findInst [lindex $item 0]]
  if {$inst eq "NULL"} {
    set inst [eco_hold_inst [lindex $item 0]]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    eco_hold_guides $net [list $iterm]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend to_route [$net getName]
  }
}
set to_route [lsort -unique $to_route]
puts "eco_hold: [llength $added] cells added, [llength $resized] resized, [llength $to_route] nets to route"
if {[llength $to_route] == 0} {
  # Flavour moves alone change no wire.
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_HOLD_OUT).odb
  puts "eco_hold: written with [llength $flavoured] cells at a faster flavour and no routing,\
    [expr {[clock seconds] - $start}] s"
  exit
}

# ROUTING
# The fill stays out while the router works, as in the flow's route stage: with the fill in place
# a first trial on the release top kept 115 M1 and M2 spacing markers over the whole level after
# two passes of the router's own schedule. One incremental pass over the level routes the nets
# without a wire, then passes in the router's DRC mode rip up and route only where markers are
# (eco_detailed_route, ECO_DR_TILE and ECO_DR_PASSES). Where the routing is not clean, the
# database is left as the threshold-flavour ECO wrote it, and the log says so: the hold misses then
# stand as sign-off reads them.
# The clock tree's nets carry the tree builder's non-default rules (double spacing on M1 to M3).
# Read back from the database, the router takes their routed wires to the cells' pins as spacing
# markers against the rails and neighbouring nets: a first pass over the unchanged routed top
# (sign-off run of commit a07fabb) read 110 markers, every one of them on M1 or M2 and on a net
# with such a rule, where the route stage had ended at none. The rules are dropped for this
# routing, so that the router works on the nets that the ECO changed, and given back before the
# database is written; the clock wires keep the geometry that the route stage gave them, and a new
# wire keeps at least the layer's own spacing from them.
set ndr_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend ndr_nets $net $rule
    $net setNonDefaultRule NULL
  }
}
puts "eco_hold: non-default rules dropped on [expr {[llength $ndr_nets] / 2}] nets for the routing"
set_thread_count $::env(NUM_CORES)
set code [catch {eco_detailed_route $block $to_route} markers]
if {$code != 0} {
  puts "eco_hold: routing failed ($markers); the database stays as the threshold-flavour ECO wrote it"
  exit
}
if {$markers > 0 || ![design_is_routed]} {
  puts "eco_hold: routing left $markers markers; the database stays as the threshold-flavour ECO wrote it"
  exit
}
foreach {net rule} $ndr_nets {
  $net setNonDefaultRule $rule
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_HOLD_OUT).odb
puts "eco_hold: routed clean, [llength $added] cells added, [llength $resized] resized,\
  [llength $flavoured] at a faster flavour, [expr {[clock seconds] - $start}] s, peak memory [eco_peak_memory] MB"
