source $::env(SCRIPTS_DIR)/load.tcl

proc stop {message} {
  puts "FAIL: $message"
  exit 1
}

# DESIGN AND PARASITICS
set stage $::env(CLOCK_REPORT_STAGE)
if {$stage ni {cts grt final}} {
  stop "stage $stage is none of cts, grt, final"
}
set design $::env(CLOCK_REPORT_ODB)
foreach file [list $::env(RESULTS_DIR)/$design.odb $::env(RESULTS_DIR)/$design.sdc] {
  if {![file exists $file]} {
    stop "$file not found"
  }
}
load_design $design.odb $design.sdc
set_propagated_clock [all_clocks]
# The written SDC holds the port budgets as numbers, so the arrival helper is read on its own.
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]

set corners {slow SS fast FF}
foreach corner [dict keys $corners] {
  if {[sta::find_scene $corner] eq "NULL"} {
    stop "corner $corner is not loaded (CORNERS=$::env(CORNERS))"
  }
}

# The tree step's own estimate: placement parasitics with clock wires on M6.
if {$stage eq "cts"} {
  set_wire_rc -clock -layer M6
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wires with the RC of M6"
} elseif {$stage eq "grt"} {
  # A top whose tree was routed at the tree step keeps no guides on the tree's nets; the stage
  # writes its last global routes, tree included, to a segment file, which the report reads.
  set segments [file join $::env(RESULTS_DIR) 5_1_grt.segs]
  if {[file isfile $segments]} {
    read_global_route_segments $segments
    set parasitics "global route estimate, routes of 5_1_grt.segs"
  } else {
    set parasitics "global route estimate"
  }
  if {![grt::have_routes]} {
    stop "$design.odb holds no global route"
  }
  estimate_parasitics -global_routing
} else {
  set parasitics "SPEF"
  dict for {corner name} $corners {
    set spef $::env(CLOCK_REPORT_SPEF_$name)
    if {![file exists $spef]} {
      stop "$spef not found"
    }
    set file [open $spef]
    set header [read $file 4096]
    close $file
    if {![regexp -line {^\*DESIGN "([^"]*)"} $header -> spef_design]} {
      stop "$spef has no *DESIGN line"
    }
    if {$spef_design ne "volcano_ppu"} {
      stop "$spef is for $spef_design, not volcano_ppu"
    }
    read_spef -corner $corner $spef
    append parasitics " $name [file tail $spef]"
  }
}

# NAMED CELLS AND NETS
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    stop "instance $name not found"
  }
  return $inst
}

proc output_net {name} {
  set iterm [[find_inst $name] findITerm [expr {[string match *u_icg $name] ? "GCLK" : "Y"}]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    stop "$name has no output net"
  }
  return [$iterm getNet]
}

set root_gate_name u_clock.u_root_gate.u_icg
set named_nets [dict create clock_trunk_head clock_trunk]
foreach name {column_tree_root column_tree_west_repeater column_tree_east_repeater column_tree_west
  column_tree_east column_tap_0 column_tap_1 column_tap_2 column_tap_3} {
  dict set named_nets $name ${name}_clk
}
for {set lane 0} {$lane < 8} {incr lane} {
  dict set named_nets lane_leaf_$lane lane_leaf_${lane}_clk
}
dict for {inst name} $named_nets {
  if {[$block findNet $name] eq "NULL"} {
    stop "net $name not found"
  }
  if {[[output_net $inst] getName] ne $name} {
    stop "$inst drives [[output_net $inst] getName], not $name"
  }
}
set gclk_net [output_net $root_gate_name]
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  stop "port clk not found"
}
set port_net [$clock_port getNet]

# TRACE FROM THE LANES
# Each lane's clk pin is followed up through its drivers to the clk port. Every cell on the way is
# a tree cell, and the named cells must appear in tree order.
set lane_pins {}
set tree_insts {}
for {set lane 0} {$lane < 8} {incr lane} {
  set pin [[find_inst u_lane$lane] findITerm clk]
  if {$pin eq "NULL"} {
    stop "pin u_lane$lane/clk not found"
  }
  dict set lane_pins $lane $pin
  set path {}
  set net [$pin getNet]
  while {1} {
    if {$net eq "NULL"} {
      stop "the clock path of u_lane$lane/clk ends in a pin without a net"
    }
    if {$net eq $port_net} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      stop "net [$net getName] on the clock path of u_lane$lane/clk has no driver"
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [llength $path] > 100} {
      stop "[$inst getName] ([[$inst getMaster] getName]) on the clock path of u_lane$lane/clk is no buffer or clock gate"
    }
    set path [linsert $path 0 [$inst getName]]
    set net [$input getNet]
  }
  set column [expr {$lane < 4 ? $lane : 7 - $lane}]
  set side [expr {$column < 2 ? "west" : "east"}]
  set expected [list clock_trunk_head $root_gate_name column_tree_root column_tree_${side}_repeater \
    column_tree_$side column_tap_$column lane_leaf_$lane]
  set named [lmap name $path {expr {$name in $expected ? $name : [continue]}}]
  if {$named ne $expected || [lindex $path end] ne "lane_leaf_$lane"} {
    stop "clock path of u_lane$lane/clk runs through {$path}, expected the order {$expected}"
  }
  foreach name $path {
    dict set tree_insts $name 1
  }
}

# TREE NETS
# Depth first from the port, the sinks of each net in name order.
proc tree_nets {net} {
  upvar #0 tree_insts tree_insts
  set found [list $net]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $tree_insts [[$iterm getInst] getName]]} {
      lappend sinks [[$iterm getInst] getName]
    }
  }
  foreach name [lsort $sinks] {
    set inst [[ord::get_db_block] findInst $name]
    set output [$inst findITerm Y]
    if {$output eq "NULL"} {
      set output [$inst findITerm GCLK]
    }
    lappend found {*}[tree_nets [$output getNet]]
  }
  return $found
}
set nets [tree_nets $port_net]
set net_names [lmap net $nets {$net getName}]
foreach name [concat [dict values $named_nets] [list [$gclk_net getName]]] {
  if {$name ni $net_names} {
    stop "net $name is not on the trace from the lanes' clk pins"
  }
}

# ANNOTATION
if {$stage eq "final"} {
  foreach net $nets {
    set driver [$net getFirstOutput]
    set pin [expr {$driver eq "NULL" ? [sta::find_pin clk] : [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]}]
    dict for {corner name} $corners {
      if {![sta::parasitics_annotated $pin [sta::find_scene $corner]]} {
        stop "net [$net getName] has no parasitics from the $name SPEF"
      }
    }
  }
}

# ARRIVALS AND SLEWS
sta::worst_slack_cmd max

proc arrival {pin_name corner} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} {
    stop "pin $pin_name not found in timing"
  }
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found clk $corner]} {
    stop "no rise arrival of clk at $pin_name at $corner"
  }
  return [expr {[dict get $found clk $corner] * 1e12}]
}

proc slew {pin_name corner} {
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set value [string trim [$vertex slew_scenes_string rise [list [sta::find_scene $corner]] max 0 3]]
  if {![string is double -strict $value]} {
    stop "no rise slew at $pin_name at $corner ($value)"
  }
  return $value
}

# WIRE LENGTH
# The tree step's length is that of the estimator's Steiner tree, its wire capacitance over the
# clock wire capacitance per micron. The routed and global route lengths come per layer from the
# router's own report.
set layer_names {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set lengths {}
if {$stage eq "cts"} {
  set scene [sta::find_scene slow]
  set per_metre [est::wire_clk_capacitance $scene]
  if {![string is double -strict $per_metre] || $per_metre <= 0} {
    stop "no clock wire capacitance at slow"
  }
  foreach net $nets {
    set name [$net getName]
    sta::redirect_string_begin
    report_net -scene slow -digits 4 $name
    set text [sta::redirect_string_end]
    if {![regexp {Wire capacitance: ([0-9.]+(?:[eE][+-]?[0-9]+)?)} $text -> wire_cap]} {
      stop "no wire capacitance reported for $name"
    }
    dict set lengths $name [list [expr {[sta::capacitance_ui_sta $wire_cap] / $per_metre * 1e6}] "steiner"]
  }
} else {
  set csv $::env(OBJECTS_DIR)/clock_tree_${stage}_lengths.csv
  file delete $csv
  report_wire_length -net $net_names -verbose -file $csv \
    [expr {$stage eq "grt" ? "-global_route" : "-detailed_route"}]
  set file [open $csv]
  set header [split [string trim [gets $file]]]
  while {[gets $file line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    set name [lindex $fields 1]
    set layers {}
    foreach layer $layer_names {
      set value [lindex $fields [lsearch $header ${layer}_wl]]
      if {$value >= 0.05} {
        lappend layers [format "%s %.1f" $layer $value]
      }
    }
    dict set lengths $name [list [lindex $fields 2] [join $layers ", "]]
  }
  close $file
}
foreach name $net_names {
  if {![dict exists $lengths $name] || ![string is double -strict [lindex [dict get $lengths $name] 0]]} {
    stop "no wire length for $name"
  }
  if {$name ne "clk" && [lindex [dict get $lengths $name] 0] <= 0} {
    stop "net $name has no wire"
  }
}

# TABLES
set lines {}
lappend lines "clock tree of volcano_ppu, stage $stage, [file normalize $::env(RESULTS_DIR)/$design.odb]"
lappend lines "parasitics: $parasitics"
lappend lines "arrival: clk rise, midway between early and late (::clock_arrival), ps; slew: late rise, ps"
lappend lines ""
lappend lines "NETS"
lappend lines [format "%-30s %-52s %9s  %-8s %4s %14s  %s" net driver wire_um how tree register_sinks layers]
set stage_lines {}
foreach net $nets {
  set name [$net getName]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set driver_name clk
    set input_name clk
    set master port
  } else {
    set inst [$driver getInst]
    set driver_name [$inst getName]/[[$driver getMTerm] getName]
    set input_name [$inst getName]/[expr {[$inst findITerm A] ne "NULL" ? "A" : "CLK"}]
    set master [[$inst getMaster] getName]
  }
  set tree_sinks {}
  set register_sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set sink [[$iterm getInst] getName]
    if {[dict exists $tree_insts $sink] || [regexp {^u_lane[0-7]$} $sink]} {
      lappend tree_sinks $sink/[[$iterm getMTerm] getName]
    } else {
      incr register_sinks
    }
  }
  lassign [dict get $lengths $name] length layers
  set how [expr {$stage eq "cts" ? "steiner" : ($stage eq "grt" ? "guides" : "routed")}]
  lappend lines [format "%-30s %-52s %9.1f  %-8s %4d %14d  %s" $name "$driver_name ($master)" $length $how \
    [llength $tree_sinks] $register_sinks [expr {$stage eq "cts" ? "M6 (estimate)" : $layers}]]
  dict for {corner corner_name} $corners {
    set input [arrival $input_name $corner]
    set output [arrival $driver_name $corner]
    foreach sink [lsort $tree_sinks] {
      set at [arrival $sink $corner]
      lappend stage_lines [format "%-30s %-30s %-6s %8.1f %8.1f %8.1f %8.1f %7.1f" $name $sink $corner_name \
        $input $output $at [expr {$at - $input}] [slew $sink $corner]]
    }
  }
}
lappend lines ""
lappend lines "STAGES"
lappend lines [format "%-30s %-30s %-6s %8s %8s %8s %8s %7s" net sink corner input output sink stage slew]
lappend lines {*}$stage_lines

# LANE BUDGETS
# The lane's share is the mean clock arrival at its port registers from its clk pin, which is what
# its latency file holds; the latest sink of the lane is not in its views.
lappend lines ""
lappend lines "LANES"
set latencies {}
if {$stage eq "final"} {
  dict for {corner name} $corners {
    set path $::env(CLOCK_REPORT_LATENCY_$name)
    if {![file exists $path]} {
      stop "$path not found"
    }
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {port_register_latency_ps ([0-9.]+)} $text -> latency]} {
      stop "no port register latency in $path"
    }
    dict set latencies $corner $latency
    lappend lines "lane port registers from the lane's clk pin, $name: [file normalize $path]"
  }
}
lappend lines [format "%-5s %-6s %10s %14s %14s %10s" lane corner port_gclk gclk_lane_pin lane_registers total]
set gclk_pin $root_gate_name/GCLK
for {set lane 0} {$lane < 8} {incr lane} {
  dict for {corner name} $corners {
    set port [arrival clk $corner]
    set gclk [arrival $gclk_pin $corner]
    set pin [arrival u_lane$lane/clk $corner]
    if {[dict exists $latencies $corner]} {
      set latency [dict get $latencies $corner]
      lappend lines [format "%-5d %-6s %10.1f %14.1f %14.1f %10.1f" $lane $name [expr {$gclk - $port}] \
        [expr {$pin - $gclk}] $latency [expr {$pin - $port + $latency}]]
    } else {
      lappend lines [format "%-5d %-6s %10.1f %14.1f %14s %10.1f" $lane $name [expr {$gclk - $port}] \
        [expr {$pin - $gclk}] - [expr {$pin - $port}]]
    }
  }
}

set file [open $::env(CLOCK_REPORT_FILE) w]
puts $file [join $lines \n]
close $file
puts "clock tree report: $::env(CLOCK_REPORT_FILE), [llength $nets] nets"
