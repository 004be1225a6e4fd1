# METAL-FREE HOLD ECO ON THE ROUTED LEVEL
# ASAP7's threshold flavours of a cell share one layout and differ only in their implant layers,
# so a cell moved to a slower flavour (SLVT to LVT, LVT to RVT) keeps its place, pins and wires.
# This stage reads the routed level with its own extraction for each corner, and for each endpoint
# that misses hold by less than ECO_VT_HOLD_MARGIN (ps), moves one cell of its shortest path to the
# next slower flavour: the launching register first, then the data path's cells in order. A cell
# moves only where every path through it keeps ECO_VT_SETUP_KEEP (ps) of setup slack afterwards,
# else it is put back. No cell is added, moved or resized, so no wire changes and no routing runs;
# the finish stage then writes the level's final database, netlist and GDS from this database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_VT_ODB) $::env(ECO_VT_SDC)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/eco_procs.tcl

set start [clock seconds]
set block [ord::get_db_block]
set db [ord::get_db]
eco_read_spef $::env(ECO_SPEF)

set hold_margin $::env(ECO_VT_HOLD_MARGIN)
set setup_keep $::env(ECO_VT_SETUP_KEEP)
set rounds $::env(ECO_VT_ROUNDS)

# The database instance of a name as the timer writes it: the database keeps bus brackets
# escaped, so findInst misses every register of a bus.
proc eco_vt_inst {name} {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    return "NULL"
  }
  return [sta::sta_to_db_inst $cell]
}

# The next slower flavour of a master, or "" for RVT and for cells without flavours.
proc eco_vt_slower {master} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $master]} {
      set name [string range $master 0 end-[string length $from]]$to
      if {[$::db findMaster $name] ne "NULL"} {
        return $name
      }
      return ""
    }
  }
  return ""
}

# Worst setup slack over the corners at every pin of an instance (ps), its own setup checks included;
# a large value where
# no constrained path runs.
proc eco_vt_setup_slack {name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst slack of a corner, from the worst path: sta::worst_slack read -867 ps after a change
# where the worst path's report read +12 ps.
proc eco_vt_worst {corner min_max} {
  set ends [find_timing_paths -path_delay $min_max -scenes $corner -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return "none"
  }
  return [format %.2f [expr {[[lindex $ends 0] slack] * 1e12}]]
}

proc eco_vt_report {tag} {
  foreach corner $::env(CORNERS) {
    puts "eco_vt $tag: $corner worst setup [eco_vt_worst $corner max] ps,\
      worst hold [eco_vt_worst $corner min] ps"
  }
}

proc eco_vt_misses {margin} {
  return [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack]
}

proc eco_vt_faster {master} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master]} {
      set name [string range $master 0 end-[string length $from]]$to
      if {[$::db findMaster $name] ne "NULL"} {
        return $name
      }
      return ""
    }
  }
  return ""
}

proc eco_vt_hold_slack {name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Moves one instance to its faster flavour unless hold then drops under the keep; 1 if it moved.
proc eco_vt_speed_up {name} {
  set inst [eco_vt_inst $name]
  if {$inst eq "NULL"} {
    return 0
  }
  set master [[$inst getMaster] getName]
  set faster [eco_vt_faster $master]
  if {$faster eq "" || [eco_vt_hold_slack $name] < $::env(ECO_VT_HOLD_KEEP)} {
    return 0
  }
  $inst swapMaster [$::db findMaster $faster]
  if {[eco_vt_hold_slack $name] < $::env(ECO_VT_HOLD_KEEP)} {
    $inst swapMaster [$::db findMaster $master]
    return 0
  }
  if {[dict exists $::swapped $name]} {
    dict set ::swapped $name [list [lindex [dict get $::swapped $name] 0] $faster]
  } else {
    dict set ::swapped $name [list $master $faster]
  }
  return 1
}

# Room for a register moved to a slower flavour, whose own setup check then falls under the keep
# (a slower register has a longer setup time): cells on the worst setup path into each of its
# inputs move to their faster flavour, as hold allows. Returns what moved, for eco_vt_undo.
proc eco_vt_make_room {name keep} {
  set room {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    for {set step 0} {$step < 8} {incr step} {
      set slack [get_property $pin slack_max]
      if {$slack eq "" || $slack eq "INF" || $slack >= $keep} {
        break
      }
      set moved 0
      foreach cand [lreverse [eco_vt_path_insts [get_full_name $pin] max]] {
        set inst [eco_vt_inst $cand]
        if {$inst eq "NULL"} {
          continue
        }
        set master [[$inst getMaster] getName]
        set entry [expr {[dict exists $::swapped $cand] ? [dict get $::swapped $cand] : ""}]
        if {[eco_vt_speed_up $cand]} {
          lappend room [list $cand $master $entry]
          set moved 1
          break
        }
      }
      if {!$moved} {
        break
      }
    }
  }
  return $room
}

proc eco_vt_undo {room} {
  foreach item [lreverse $room] {
    lassign $item name master entry
    [eco_vt_inst $name] swapMaster [$::db findMaster $master]
    if {$entry eq ""} {
      dict unset ::swapped $name
    } else {
      dict set ::swapped $name $entry
    }
  }
}

# The pins over their slew limit, read from the checker's own report.
proc eco_vt_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The instances of the data path into an endpoint, from the launching register (or input) on,
# read from the checker's own report of the path: path objects die with the first change of the
# netlist, and walking them after a change crashed.
proc eco_vt_path_insts {end_pin min_max} {
  sta::redirect_string_begin
  report_checks -path_delay $min_max -to [eco_vt_pin $end_pin] -format full -digits 2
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

proc eco_vt_end_pins {min_max margin} {
  set pins {}
  foreach end [find_timing_paths -path_delay $min_max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin -sort_by_slack] {
    lappend pins [get_full_name [$end pin]]
  }
  return $pins
}

# An endpoint by name: a register's pin or an output port.
proc eco_vt_pin {name} {
  set port [get_ports -quiet $name]
  if {[llength $port] > 0} {
    return $port
  }
  return [get_pins $name]
}

eco_vt_report before
puts "eco_vt before: [llength [eco_vt_slew_pins]] pins over their slew limit"
set before [llength [eco_vt_misses 0]]
puts "eco_vt before: $before endpoints miss hold, [llength [eco_vt_misses $hold_margin]] are under\
  the $hold_margin ps margin"

set swapped [dict create]
set tried [dict create]
for {set round 1} {$round <= $rounds} {incr round} {
  set work {}
  foreach end_pin [eco_vt_end_pins min $hold_margin] {
    lappend work [list $end_pin [eco_vt_path_insts $end_pin min]]
  }
  set moved 0
  foreach item $work {
    lassign $item end_pin names
    # A path already mended in this round by a shared cell is read again in the next.
    set slack [get_property [eco_vt_pin $end_pin] slack_min]
    if {$slack ne "" && $slack >= $hold_margin} {
      continue
    }
    # The capturing register comes last: a slower flavour has a shorter hold time.
    set candidates $names
    if {[string first / $end_pin] >= 0} {
      lappend candidates [string range $end_pin 0 [expr {[string last / $end_pin] - 1}]]
    }
    foreach name $candidates {
      set inst [eco_vt_inst $name]
      if {$inst eq "NULL" || [dict exists $tried $name]} {
        continue
      }
      set master [[$inst getMaster] getName]
      set slower [eco_vt_slower $master]
      if {$slower eq ""} {
        continue
      }
      dict set tried $name 1
      $inst swapMaster [$::db findMaster $slower]
      set gained [get_property [eco_vt_pin $end_pin] slack_min]
      if {$gained <= $slack} {
        $inst swapMaster [$::db findMaster $master]
        continue
      }
      set room {}
      if {[eco_vt_setup_slack $name] < $setup_keep} {
        set room [eco_vt_make_room $name $setup_keep]
        set gained [get_property [eco_vt_pin $end_pin] slack_min]
      }
      if {[eco_vt_setup_slack $name] < $setup_keep || $gained <= $slack} {
        eco_vt_undo $room
        $inst swapMaster [$::db findMaster $master]
        continue
      }
      if {[llength $room] > 0} {
        puts "eco_vt: room for $name from [join [lmap item $room {lindex $item 0}] {, }]"
      }
      dict set swapped $name [list $master $slower]
      puts "eco_vt: $name $master -> $slower, setup slack [format %.2f [eco_vt_setup_slack $name]] ps,\
        hold at $end_pin [format %.2f $slack] -> [format %.2f $gained] ps"
      incr moved
      break
    }
  }
  puts "eco_vt round $round: [llength $work] endpoints under the margin, $moved cells moved"
  # Each cell is tried once in each round, as the paths through it change.
  set tried [dict create]
  if {$moved == 0} {
    break
  }
}

# SETUP AND SLEW, WHERE ASKED
# With ECO_VT_FAST = 1, a cell on a path that misses setup by less than ECO_VT_SETUP_MARGIN (ps),
# and the driver of a net over its slew limit, move to the next faster flavour where every path
# through them keeps ECO_VT_HOLD_KEEP (ps) of hold slack.
if {[env_var_equals ECO_VT_FAST 1]} {
  set setup_margin $::env(ECO_VT_SETUP_MARGIN)
  for {set round 1} {$round <= $rounds} {incr round} {
    set work {}
    foreach end_pin [eco_vt_end_pins max $setup_margin] {
      lappend work [eco_vt_path_insts $end_pin max]
    }
    set moved 0
    foreach names $work {
      foreach name [lreverse $names] {
        if {[dict exists $tried $name]} {
          continue
        }
        dict set tried $name 1
        if {[eco_vt_speed_up $name]} {
          incr moved
          break
        }
      }
    }
    set tried [dict create]
    puts "eco_vt setup round $round: [llength $work] endpoints under the margin, $moved cells moved"
    if {$moved == 0} {
      break
    }
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    set pins [eco_vt_slew_pins]
    set moved 0
    foreach pin $pins {
      set net [get_nets -of_objects [get_pins $pin]]
      foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        set name [get_full_name [$driver instance]]
        if {![dict exists $tried $name] && [eco_vt_speed_up $name]} {
          incr moved
        }
        dict set tried $name 1
      }
    }
    set tried [dict create]
    puts "eco_vt slew round $round: [llength $pins] pins over the limit, $moved drivers moved"
    if {$moved == 0} {
      break
    }
  }
}

eco_vt_report after
report_checks -path_delay max -format full -digits 2
report_checks -path_delay min -format full -digits 2
puts "eco_vt after: [llength [eco_vt_slew_pins]] pins over their slew limit"
set after [llength [eco_vt_misses 0]]
puts "eco_vt after: $after endpoints miss hold, [llength [eco_vt_misses $hold_margin]] are under the\
  $hold_margin ps margin, [dict size $swapped] cells moved to another flavour"
dict for {name change} $swapped {
  puts "eco_vt moved: $name [lindex $change 0] -> [lindex $change 1]"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_VT_OUT).odb
puts "eco_vt: [expr {[clock seconds] - $start}] s, peak memory [eco_peak_memory] MB"
