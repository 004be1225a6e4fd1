# PARASITICS
proc eco_extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}

# Read for each corner, as sign-off reads it.
proc eco_read_spef {spef} {
  if {![env_var_exists_and_non_empty CORNERS]} {
    read_spef $spef
    return
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# CHECKS
proc eco_violations {tag} {
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts "eco $tag: $slew slew violations, $cap capacitance violations"
  report_check_types -max_slew -max_capacitance -violators -max_count 10
  foreach corner [env_var_or_empty CORNERS] {
    puts "eco $tag: $corner corner"
    report_checks -path_delay max -scenes $corner -format end -group_path_count 5
    report_checks -path_delay min -scenes $corner -format end -group_path_count 5
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  return [list $slew $cap]
}

proc eco_peak_memory {} {
  set status [open /proc/self/status]
  set text [read $status]
  close $status
  if {![regexp {VmHWM:\s+(\d+) kB} $text -> kilobytes]} {
    error "eco: no VmHWM in /proc/self/status"
  }
  return [expr {$kilobytes / 1024}]
}

# NETS TO ROUTE
# Each signal net with its pins' cells, masters, places and orients, and the size of its wire: a net
# whose entry changes is routed again. The wire counts too because the incremental global route
# destroys the wire of every net that repair touched, also where repair undid its change.
proc eco_net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set entry {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entry [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend entry [list [$bterm getName]]
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      set shape none
    } else {
      set shape [$wire length]
    }
    dict set pins [$net getName] [list [lsort $entry] $shape]
  }
  return $pins
}

# Destroys the wires of the changed nets and clears the guides of every other net. Returns the
# names of the nets to route.
proc eco_prepare_routes {block old_pins new_pins} {
  set routed {}
  set missing {}
  dict for {name entry} $new_pins {
    set net [$block findNet $name]
    if {[dict exists $old_pins $name] && [dict get $old_pins $name] eq $entry} {
      $net clearGuides
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    if {[llength [lindex $entry 0]] < 2} {
      $net clearGuides
      continue
    }
    if {[llength [$net getGuides]] == 0} {
      lappend missing $name
    }
    lappend routed $name
  }
  if {[llength $missing] > 0} {
    error "eco: [llength $missing] nets to route have no guides: [lrange $missing 0 9]"
  }
  return $routed
}

# DETAILED ROUTING
# One incremental pass over the whole level routes the nets without wires, then search and repair
# works only where markers are. The router's own schedule makes three incremental passes over the
# whole level and later rips up every net of a tile (RipUpMode ALL) where markers remain.
# Step arguments: tile size, offset, maze iterations, DRC cost, marker cost, fixed-shape cost,
# marker decay, ripup mode (0 DRC, 3 incremental) and guide following.
proc eco_detailed_route {block routed} {
  set shape 8
  set marker 32
  detailed_route -single_step_dr -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  drt::step_dr $::env(ECO_DR_TILE) 0 8 [expr {4 * $shape}] 0 [expr {4 * $shape}] 0.95 3 1
  set offsets {0 -1 -2 -3 -4 -5 -6}
  set passes 0
  foreach cost [list $shape [expr {2 * $shape}] [expr {4 * $shape}] [expr {8 * $shape}]] {
    foreach offset $offsets {
      if {[drt::detailed_route_num_drvs] == 0 || $passes >= $::env(ECO_DR_PASSES)} break
      drt::step_dr 7 $offset 8 $cost $marker [expr {2 * $cost}] 0.95 0 0
      incr passes
    }
  }
  drt::step_end
  set markers [drt::detailed_route_num_drvs]
  set open {}
  foreach name $routed {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      lappend open $name
    }
  }
  puts "eco: detailed routing left $markers markers, [llength $open] of [llength $routed] nets\
    without a wire"
  if {[llength $open] > 0} {
    error "eco: nets left unrouted: [lrange $open 0 9]"
  }
  return $markers
}
