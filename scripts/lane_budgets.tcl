# One session of the lane budgets' port measurements, for scripts/lane_budgets.py.

# Inside use is read from the lane's view in a one-cell wrapper with a propagated clock that reaches
# the lane's clk pin with no delay or transition, every input launched at the clock edge with no
# transition and every output loaded with 4 fF, the load of the lane's own SDC. The views of
# release 1.2 hold scalar setup and hold tables, so no input transition enters those figures there,
# and their clock-to-output tables depend on the load alone.
# Outside use is read from the top with the lanes' views, the SPEF and the top's functional SDC.

proc setting {name} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
  return $::env($name)
}

proc number {name value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    error "$name has no value ($value)"
  }
  return $value
}

proc check_time_unit {} {
  if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
    error "the session's time unit is not 1 ps"
  }
}

proc pin_name {pin} {
  return [get_full_name $pin]
}

if {[catch {

set step [setting BUDGET_STEP]
suppress_msg 1212

# LANE VIEW
if {$step eq "lane"} {
  read_liberty [setting BUDGET_LIBERTY]
  check_time_unit
  read_verilog [setting BUDGET_WRAPPER]
  link_design budget_wrapper

  set period [setting BUDGET_PERIOD]
  create_clock -name clk -period $period [get_ports clk]
  set_propagated_clock [all_clocks]
  set_input_delay 0 -clock clk [all_inputs -no_clocks]
  set_output_delay 0 -clock clk [all_outputs]
  set_load 4 [all_outputs]

  set inputs {}
  foreach pin [get_pins -filter "direction == input" lane/*] {
    if {[get_full_name $pin] ne "lane/clk"} {
      lappend inputs $pin
    }
  }
  set count [expr {[llength [get_pins lane/*]] + 100}]
  foreach {kind delay} {SETUP max HOLD min} {
    foreach end [find_timing_paths -to $inputs -path_delay $delay -group_path_count $count \
      -endpoint_path_count 1] {
      set slack [number "slack of [pin_name [get_property $end endpoint]]" [get_property $end slack]]
      set value [expr {$kind eq "SETUP" ? $period - $slack : -$slack}]
      puts [format "%s %s %.3f" $kind [string range [pin_name [get_property $end endpoint]] 5 end] $value]
    }
  }
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count $count \
    -endpoint_path_count 1] {
    set slack [number "slack of [pin_name [get_property $end endpoint]]" [get_property $end slack]]
    puts [format "OUTPUT %s %.3f" [pin_name [get_property $end endpoint]] [expr {$period - $slack}]]
  }
  puts "LANE DONE"
  exit 0
}

if {$step ni {setup hold}} {
  error "unknown step $step"
}

# TOP WITH THE LANES' VIEWS
# The lane's LEF marks ppu_lane a block, so the SDC's mean arrival leaves the lanes out, as in the
# flow's own sessions on the database.
foreach path [concat [setting BUDGET_LEFS] [setting BUDGET_LIBS] [list [setting BUDGET_NETLIST] \
  [setting BUDGET_SPEF] [setting BUDGET_SDC]]] {
  if {![file exists $path]} {
    error "$path is missing"
  }
}
foreach path [setting BUDGET_LEFS] {
  read_lef $path
}
foreach path [setting BUDGET_LIBS] {
  read_liberty $path
}
check_time_unit
read_verilog [setting BUDGET_NETLIST]
link_design volcano_ppu
read_spef [setting BUDGET_SPEF]
set ::clock_tree_built 1
source [setting BUDGET_SDC]
set_propagated_clock [all_clocks]

set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == ppu_lane" *] {get_full_name $cell}]]
if {![llength $lanes]} {
  error "the top netlist places no ppu_lane"
}
puts "LANES [llength $lanes] [join $lanes { }]"
puts [format "PERIOD %.3f" [get_property [get_clocks clk] period]]
if {$step eq "setup"} {
  puts [format "MEAN %.3f" [number "mean clock arrival" [mean_clock_arrival clk]]]
}

# PORT GROUPS
# BUDGET_ROWS holds one row a word, its direction and ports, e.g. in:pt_valid,pt_second.
proc row_pins {lanes ports} {
  set pins {}
  foreach lane $lanes {
    foreach port $ports {
      foreach pin [get_pins -quiet [list $lane/$port $lane/$port\[*\]]] {
        dict set pins [get_full_name $pin] $pin
      }
    }
  }
  return $pins
}

proc row_point {end pins} {
  foreach point [get_property $end points] {
    set name [pin_name [get_property $point pin]]
    if {[dict exists $pins $name]} {
      return [list $name [number "arrival at $name" [get_property $point arrival]]]
    }
  }
  error "path to [pin_name [get_property $end endpoint]] passes no pin of its row"
}

proc row_paths {direction pins delay count} {
  set values [dict values $pins]
  if {$direction eq "in"} {
    return [find_timing_paths -to $values -path_delay $delay -group_path_count $count -endpoint_path_count 1]
  }
  return [find_timing_paths -through $values -path_delay $delay -group_path_count $count -endpoint_path_count 1]
}

proc worst {ends} {
  set best ""
  foreach end $ends {
    set slack [number "slack of [pin_name [get_property $end endpoint]]" [get_property $end slack]]
    if {$best eq "" || $slack < $least} {
      set best $end
      set least $slack
    }
  }
  return $best
}

set index 0
foreach row [setting BUDGET_ROWS] {
  if {![regexp {^(in|out):([a-z_,]+)$} $row -> direction ports]} {
    error "row $row does not parse"
  }
  set pins [row_pins $lanes [split $ports ,]]
  if {![dict size $pins]} {
    error "no lane pin of $ports in the top netlist"
  }
  set count [expr {[dict size $pins] * 4}]

  if {$step eq "setup"} {
    set ends [row_paths $direction $pins max $count]
    set end [worst $ends]
    if {$end ne ""} {
      lassign [row_point $end $pins] lane_pin arrival
      puts [format "ROW %d SETUP %.3f ARRIVAL %.3f LANE_PIN %s START %s END %s" $index \
        [get_property $end slack] $arrival $lane_pin [pin_name [get_property $end startpoint]] \
        [pin_name [get_property $end endpoint]]]
      if {$direction eq "in"} {
        set timed {}
        foreach path $ends {
          dict set timed [pin_name [get_property $path endpoint]] 1
        }
        set first -
        foreach name [lsort -dictionary [dict keys $pins]] {
          if {![dict exists $timed $name]} {
            set first $name
            break
          }
        }
        puts "ROW $index TIMED [dict size $timed] OF [dict size $pins] FIRST_UNTIMED $first"
      } else {
        set scan 0
        set holds [row_paths $direction $pins min $count]
        foreach path $holds {
          if {[string match */SI [pin_name [get_property $path endpoint]]]} {
            incr scan
          }
        }
        puts "ROW $index SI_ENDS $scan OF [llength $holds]"
      }
    } else {
      # Setup into the top's scan inputs is excepted in the functional SDC, so a row whose paths
      # all end at SI pins has no setup path. Any other row without one stops the run.
      set ends [row_paths $direction $pins min $count]
      if {![llength $ends]} {
        error "no path through the lane pins of $ports"
      }
      foreach path $ends {
        set name [pin_name [get_property $path endpoint]]
        if {![string match */SI $name]} {
          error "no setup path through the lane pins of $ports, while a hold path ends at $name"
        }
      }
      puts "ROW $index SETUP EXCEPTED [llength $ends]"
    }
  } else {
    set end [worst [row_paths $direction $pins min $count]]
    if {$end eq ""} {
      error "no hold path through the lane pins of $ports"
    }
    puts [format "ROW %d HOLD %.3f START %s END %s" $index [get_property $end slack] \
      [pin_name [get_property $end startpoint]] [pin_name [get_property $end endpoint]]]
  }
  incr index
}
puts "TOP DONE"

} message]} {
  puts "FAIL: $message"
  exit 1
}
exit 0
