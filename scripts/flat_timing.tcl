proc setting {name} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
  return $::env($name)
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Sign-off figures carry a limit and a verdict, the others are reported alone.
proc figure {name value {test ""} {limit ""}} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    error "figure $name has no value ($value)"
  }
  if {$test eq ""} {
    puts [format "FIGURE %s %.2f ps limit none REPORT" $name $value]
    return
  }
  set pass [expr {$test eq ">=" ? $value >= $limit : $value <= $limit}]
  if {!$pass} {
    incr ::failed
  }
  puts [format "FIGURE %s %.2f ps limit %s %s %s" $name $value $test $limit [expr {$pass ? "PASS" : "FAIL"}]]
}

# {design estimate}: the design named in the header, and whether the file is marked as a
# placement estimate.
proc spef_header {path} {
  set channel [open $path]
  set head [read $channel 4000]
  close $channel
  if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $head -> design]} {
    error "$path has no *DESIGN line in its header"
  }
  return [list $design [regexp -line {^// placement estimate$} $head]]
}

proc declared_modules {text} {
  set names {}
  foreach {match name} [regexp -all -inline -line {^\s*module\s+([^\s(;#]+)} $text] {
    lappend names $name
  }
  return $names
}

proc instance_masters {text} {
  set masters {}
  foreach {match name} [regexp -all -inline -line {^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[\w$]+)\s*\(} $text] {
    if {$name ni {module input output inout wire assign}} {
      dict set masters $name 1
    }
  }
  return [dict keys $masters]
}

# Escaped names keep their backslash in front.
proc rename_modules {text names prefix} {
  foreach name $names {
    set quoted [regsub -all {[][{}()*+?.\\^$|]} $name {\\&}]
    set declaration [string map [list NAME $quoted] {^(\s*module\s+)NAME(?=[\s(;#])}]
    set instance [string map [list NAME $quoted] {^(\s*)NAME(?=\s+(?:\\\S+|[\w$]+)\s*\()}]
    if {[string index $name 0] eq "\\"} {
      set renamed \\$prefix[string range $name 1 end]
    } else {
      set renamed $prefix$name
    }
    set replacement [string map {\\ \\\\ & \\&} $renamed]
    regsub -all -line $declaration $text "\\1$replacement" text
    regsub -all -line $instance $text "\\1$replacement" text
  }
  return $text
}

# {late early slew} of a rising clock at a pin, in ps.
proc clock_at {pin} {
  return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
    [get_property $pin slew_max]]
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set failed 0
set started [clock milliseconds]

if {[catch {

# SETTINGS
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set sdc_file [setting FLAT_SDC]
set lane_sdc_file [setting FLAT_LANE_SDC]
set top_netlist [setting FLAT_TOP_NETLIST]
set lane_netlist [setting FLAT_LANE_NETLIST]
set top_spef [setting FLAT_TOP_SPEF]
set lane_spef [setting FLAT_LANE_SPEF]
set macro_libs [setting FLAT_MACRO_LIBS]
set insertion_limit [setting FLAT_INSERTION_LIMIT]
set skew_limit [setting FLAT_SKEW_LIMIT]
set out [setting FLAT_OUT]
puts "flat timing: mode $mode, corner $corner, SDC $sdc_file"

# PARASITIC FILES
if {($top_spef eq "") != ($lane_spef eq "")} {
  error "give both SPEF files or neither (top '$top_spef', lane '$lane_spef')"
}
set with_spef [expr {$top_spef ne ""}]
set signoff $with_spef
if {$with_spef} {
  foreach {path design} [list $top_spef volcano_ppu $lane_spef ppu_lane] {
    lassign [spef_header $path] found estimate
    if {$found ne $design} {
      error "SPEF $path is for $found, not $design"
    }
    if {$estimate} {
      puts "NOT A SIGN-OFF FIGURE: $path is a placement estimate"
      set signoff 0
    }
  }
} else {
  puts "NOT A SIGN-OFF FIGURE: no SPEF given, so every net is timed with pin loads alone"
}

# NETLISTS
# A module declared in both netlists is silently replaced by the one read last, so any lane module
# that the top also declares is renamed in a copy of the lane netlist.
set top_text [read_text $top_netlist]
set lane_text [read_text $lane_netlist]
set top_modules [declared_modules $top_text]
set lane_modules [declared_modules $lane_text]
if {"ppu_lane" ni $lane_modules} {
  error "$lane_netlist declares no module ppu_lane"
}
if {"volcano_ppu" ni $top_modules} {
  error "$top_netlist declares no module volcano_ppu"
}
set clashes {}
foreach name $lane_modules {
  if {$name in $top_modules} {
    lappend clashes $name
  }
}
if {"ppu_lane" in $clashes} {
  error "$top_netlist declares ppu_lane itself"
}
if {[llength $clashes]} {
  set lane_text [rename_modules $lane_text $clashes ppu_lane_]
  set lane_modules [declared_modules $lane_text]
  set lane_netlist $out/ppu_lane.renamed.v
  set channel [open $lane_netlist w]
  puts -nonewline $channel $lane_text
  close $channel
  puts "flat timing: lane modules [join $clashes {, }] are also declared in the top netlist,\
    read as ppu_lane_NAME from $lane_netlist"
}
set masters [lsort -unique [concat [instance_masters $top_text] [instance_masters $lane_text]]]
unset top_text lane_text

# LIBRARIES
# The corner's list is the platform's own template, with each Vt tag put in for PLACEHOLDER.
set platform [setting FLOW_HOME]/platforms/asap7
set tag [dict get {SS WC TT TC FF BC} $corner]
set config [regsub -all {\\[ \t]*\n} [read_text $platform/config.mk] " "]
if {![regexp -line "^export\\s+${tag}_NLDM_LIB_FILES_T\\s*=(.*)$" $config -> templates]} {
  error "no ${tag}_NLDM_LIB_FILES_T in $platform/config.mk"
}
# The kit's SIMPLE libraries give timing groups on output pins, which each read warns about.
suppress_msg 1212
set libraries {}
foreach vt {L R SL} {
  foreach template $templates {
    lappend libraries [string map [list {$(LIB_DIR)} $platform/lib/NLDM PLACEHOLDER $vt] $template]
  }
}
foreach library [concat $libraries $macro_libs] {
  if {![file exists $library]} {
    error "Liberty file $library is missing"
  }
  read_liberty $library
}
puts "flat timing: [llength $libraries] libraries for $corner, macros from [join $macro_libs {, }]"
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  error "the session's time unit is not 1 ps"
}

# LINK
read_verilog $lane_netlist
read_verilog $top_netlist
link_design volcano_ppu

# Physical-only cells are left as black boxes. Any other master without Liberty would cut paths.
set physical 0
foreach master $masters {
  if {$master in $top_modules || $master in $lane_modules} continue
  if {[sta::find_liberty_cell $master] ne "NULL"} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr physical
    continue
  }
  error "cell $master has no Liberty at corner $corner"
}
set lanes {}
foreach cell [get_cells -quiet -filter "ref_name == ppu_lane" *] {
  lappend lanes [get_full_name $cell]
}
set lanes [lsort -dictionary $lanes]
if {![llength $lanes]} {
  error "the top netlist places no ppu_lane"
}
puts "flat timing: [llength [get_cells -hierarchical *]] instances, lanes [join $lanes { }],\
  $physical physical-only masters without Liberty"

# PARASITICS
# One lane SPEF is read for each lane instance under its path.
if {$with_spef} {
  read_spef $top_spef
  foreach lane $lanes {
    read_spef -path $lane $lane_spef
  }
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set section ""
  set unannotated {}
  set partial {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line]} {
      set section unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line]} {
      set section partial
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $section ne ""} {
      lappend $section $name
    } elseif {[string trim $line] ne ""} {
      error "unexpected line in the annotation report: $line"
    }
  }
  # A driver whose net has no load has nothing to annotate (unused SRAM outputs).
  set missing {}
  foreach name $unannotated {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "unannotated driver $name not found"
    }
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      if {[[$connected next] is_load]} {
        lappend missing $name
        break
      }
    }
    $connected finish
  }
  puts "flat timing: [llength $unannotated] drivers without parasitics,\
    [llength $missing] of them with loads, [llength $partial] partly annotated"
  if {[llength $missing] || [llength $partial]} {
    error "the SPEF files leave [llength $missing] driven nets and [llength $partial] partial nets\
      unannotated, first [lindex [concat $missing $partial] 0]"
  }
}

# LANE CONSTRAINTS
# The lane's own SDC is not sourced. Its derates by library cell apply as they stand, its clock and
# global derates must be the top's, and its case analysis must reach the lane pins from the top.
# Port budgets, drivers and loads stand for the lane's surroundings, which flat timing has.
set top_lines {}
foreach line [split [read_text $sdc_file] "\n"] {
  lappend top_lines [regsub -all {\s+} [string trim $line] " "]
}
set derates {}
set cases {}
foreach line [split [read_text $lane_sdc_file] "\n"] {
  set line [regsub -all {\s+} [string trim $line] " "]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set command [lindex [split $line] 0]
  if {$command eq "set_timing_derate" && [regexp {get_lib_cells} $line]} {
    set form {^set_timing_derate -(early|late) -cell_delay ([0-9.]+) \[get_lib_cells \{?([^\]\}]*)\}?\]$}
    if {![regexp $form $line -> side value patterns]} {
      error "lane derate not understood: $line"
    }
    eval $line
    foreach cell [get_lib_cells $patterns] {
      dict set derates [get_name $cell] $side $value
    }
  } elseif {$command in {create_clock set_clock_uncertainty set_timing_derate}} {
    if {$line ni $top_lines} {
      error "lane constraint missing from $sdc_file: $line"
    }
  } elseif {$command eq "set_case_analysis"} {
    if {![regexp {^set_case_analysis ([01]) \[get_ports \{?([^\]\}]*)\}?\]$} $line -> value ports]} {
      error "lane case analysis not understood: $line"
    }
    lappend cases $value $ports
  } elseif {$command ni {set_driving_cell set_load set_input_delay set_output_delay source set}} {
    error "lane constraint not handled in flat timing: $line"
  }
}

# CONSTRAINTS
# The tree is built, so the port budgets must count from the mean arrival of the propagated clock.
# Flat, that mean is taken over every register, the lanes' included.
set ::clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]

foreach {value ports} $cases {
  foreach port $ports {
    foreach lane $lanes {
      set loads 0
      set connected [[get_pins $lane/$port] connected_pin_iterator]
      while {[$connected has_next]} {
        set pin [$connected next]
        if {![$pin is_load] || [string first $lane/ [get_full_name $pin]] != 0} continue
        incr loads
        set held [sta::pin_sim_logic_value $pin]
        if {$held ne $value} {
          error "[get_full_name $pin] behind $lane/$port is $held in flat timing, while the lane's SDC holds\
            the port at $value"
        }
      }
      $connected finish
      if {!$loads} {
        error "$lane/$port drives nothing in the lane"
      }
    }
    puts "flat timing: $port held at $value in every lane, as the lane's SDC holds it"
  }
}

# Each library-cell derate is measured on one instance, from the clock arrival to the output.
dict for {cell sides} $derates {
  set instance [lindex [get_cells -hierarchical -filter "ref_name == $cell" *] 0]
  if {$instance eq ""} {
    error "no instance of $cell to check its derate on"
  }
  set clock_pin [get_pins [get_full_name $instance]/clk]
  set edge ""
  foreach candidate [get_timing_edges -from $clock_pin] {
    set to [get_property $candidate to_pin]
    if {[get_property $to direction] eq "output" && [get_property $to arrival_max_rise] > -1e20} {
      set edge $candidate
      break
    }
  }
  if {$edge eq ""} {
    error "no timed output arc on [get_full_name $instance]"
  }
  dict for {side value} $sides {
    set extreme [dict get {late max early min} $side]
    set delay [get_property $edge delay_${extreme}_rise]
    set arrival [expr {[get_property $to arrival_${extreme}_rise]
      - [get_property $clock_pin arrival_${extreme}_rise]}]
    set ratio [expr {$arrival / $delay}]
    puts [format "flat timing: %s derate on %s, %s to %s: %.1f ps over %.1f ps, %.3f" $side $cell \
      [get_full_name $clock_pin] [get_full_name $to] $arrival $delay $ratio]
    if {abs($ratio - $value) > 0.005} {
      error "the $side derate of $cell reads $ratio in flat timing, not $value"
    }
  }
}

# PORT BUDGET REFERENCE
if {[info exists outside] && [llength $outside] == 4} {
  set reference [lindex $outside 3]
  lassign [clock_at $reference] reference_late reference_early
  set reference_name [get_full_name $reference]
} else {
  error "the SDC gave no reference pin for its port budgets ($outside)"
}

# TIMING
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/hold_paths.rpt

# CLOCK ARRIVALS
# Insertion and skew take the late arrival of the rising edge, and the means take the midway
# between early and late, as the SDC helper does. SRAM clock pins count for insertion and slew but
# not for skew, since they are clocked about 50 ps early on purpose.
if {[llength [all_registers -fall_clock [all_clocks] -clock_pins]]} {
  error "falling-edge registers are not handled"
}
set arrivals [open $out/clock_arrivals.txt w]
puts $arrivals "pin late_ps early_ps slew_ps"
set late_all {}
set slew_all {}
set midway_all {}
set midway_top {}
set top_late {}
set lane_late {}
set sram_late {}
set unclocked 0
set srams {}
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_memory]} {
    foreach instance [get_cells -quiet -hierarchical -filter "ref_name == [get_name $cell]" *] {
      dict set srams [get_full_name $instance] 1
    }
  }
}
foreach pin [all_registers -clock_pins] {
  lassign [clock_at $pin] late early slew
  set name [get_full_name $pin]
  puts $arrivals [format "%s %.2f %.2f %.2f" $name $late $early $slew]
  if {abs($late) > 1e20 || abs($early) > 1e20} {
    incr unclocked
    continue
  }
  lappend late_all $late
  lappend slew_all $slew
  if {[dict exists $srams [string range $name 0 [string last / $name]-1]]} {
    lappend sram_late $late
    continue
  }
  set midway [expr {($late + $early) / 2}]
  lappend midway_all $midway
  if {[regexp {^([^/]+)/} $name -> instance] && $instance in $lanes} {
    dict lappend lane_late $instance $late
  } else {
    lappend top_late $late
    lappend midway_top $midway
  }
}
close $arrivals
if {$unclocked} {
  error "$unclocked register clock pins have no clock arrival"
}

puts "\nclock arrival by group (late, ps)"
puts [format "%-10s %8s %8s %8s %8s" group registers min max mean]
set lane_all {}
foreach lane $lanes {
  set values [dict get $lane_late $lane]
  lappend lane_all {*}$values
  puts [format "%-10s %8d %8.1f %8.1f %8.1f" $lane [llength $values] [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values] [mean $values]]
}
foreach {group values} [list lanes $lane_all top $top_late SRAMs $sram_late] {
  if {![llength $values]} continue
  puts [format "%-10s %8d %8.1f %8.1f %8.1f" $group [llength $values] [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values] [mean $values]]
}
# The driving cell that the SDC puts on every input is part of the clock's own arrival.
set clocks [all_clocks]
if {[llength $clocks] != 1} {
  error "one clock expected, found [llength $clocks]"
}
set first_loads {}
foreach source [get_property [lindex $clocks 0] sources] {
  set connected [$source connected_pin_iterator]
  while {[$connected has_next]} {
    set pin [$connected next]
    if {[$pin is_load]} {
      lappend first_loads [get_property $pin arrival_max_rise]
    }
  }
  $connected finish
}
if {![llength $first_loads]} {
  error "the clock source drives no load"
}
puts [format "\nclock source: driving cell and port wire reach its %d loads at %.1f ps, part of the insertion" \
  [llength $first_loads] [tcl::mathfunc::max {*}$first_loads]]

puts [format "port budgets: reference pin %s, %.1f ps (midway %.1f ps)" $reference_name $reference_late \
  [expr {($reference_late + $reference_early) / 2}]]
puts [format "port budgets: mean over all registers %.1f ps, over the top's own %.1f ps, %+.1f ps apart" \
  [mean $midway_all] [mean $midway_top] [expr {[mean $midway_all] - [mean $midway_top]}]]

# CLOCK SLEW LIMIT
# Checked only where the mode's SDC sets one that covers the clock pins, for the design or for the
# clock path.
set slew_limit ""
foreach line [split [read_text $sdc_file] "\n"] {
  if {![regexp {^\s*set_max_transition\s} $line]} continue
  set form {^\s*set_max_transition\s+(?:-clock_path\s+)?([0-9.]+)\s+\[(?:current_design|get_clocks [^]]+)\]\s*$}
  if {![regexp $form $line -> value]} {
    error "slew limit not understood: $line"
  }
  if {$slew_limit eq "" || $value < $slew_limit} {
    set slew_limit $value
  }
}

# FIGURES
puts ""
figure setup_wns $setup_wns >= 0
figure setup_tns $setup_tns >= 0
figure hold_wns $hold_wns >= 0
figure hold_tns $hold_tns >= 0
figure clock_insertion_max [tcl::mathfunc::max {*}$late_all] <= $insertion_limit
figure lane_skew [spread $lane_all] <= $skew_limit
figure top_clock_spread [spread $top_late]
if {$slew_limit eq ""} {
  figure clock_slew_max [tcl::mathfunc::max {*}$slew_all]
} else {
  figure clock_slew_max [tcl::mathfunc::max {*}$slew_all] <= $slew_limit
}

} message]} {
  puts "ERROR: $message"
  exit 2
}

if {!$signoff} {
  puts "NOT A SIGN-OFF FIGURE: timed without extracted parasitics"
}
puts [format "RUNTIME %.0f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
puts "FLAT TIMING $mode $corner [expr {$failed ? "FAIL" : "PASS"}]"
exit [expr {$failed ? 1 : 0}]
