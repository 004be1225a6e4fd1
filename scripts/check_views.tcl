proc setting {name} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
  return $::env($name)
}

if {[catch {

set step [setting CHECK_STEP]

# LEF READ-BACK
# A fresh session with the platform's own LEF files only, then the view.
if {$step eq "lef"} {
  set db [ord::get_db]
  foreach path [concat [setting CHECK_PLATFORM_LEFS] [list [setting CHECK_LEF]]] {
    if {![file exists $path]} {
      error "LEF file $path is missing"
    }
  }
  foreach path [setting CHECK_PLATFORM_LEFS] {
    read_lef $path
  }
  set known {}
  foreach lib [$db getLibs] {
    lappend known [$lib getName]
  }
  read_lef [setting CHECK_LEF]
  set units [[$db getTech] getDbUnitsPerMicron]
  set found 0
  foreach lib [$db getLibs] {
    if {[$lib getName] in $known} continue
    foreach master [$lib getMasters] {
      set pins {}
      foreach pin [$master getMTerms] {
        if {[$pin getSigType] ni {POWER GROUND}} {
          lappend pins [$pin getName]
        }
      }
      lassign [$master getOrigin] x y
      puts [format "MACRO %s %s %.4f %.4f %.4f %.4f %d" [$master getName] [$master getType] \
        [expr {double($x) / $units}] [expr {double($y) / $units}] \
        [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}] \
        [llength [$master getObstructions]]]
      foreach pin [lsort -dictionary $pins] {
        puts "PIN [$master getName] $pin"
      }
      incr found
    }
  }
  puts "LEF READ $found macros"
  exit 0
}

# PORT ARCS
# reference: the routed netlist with its SPEF. model: the view's Liberty in a one-cell wrapper.
# Both drop derates, uncertainty and the port budgets, as write_timing_model does, and launch the
# input at the clock edge with no slew. The clock must be propagated in the wrapper as well: with
# an ideal clock the model's clock tree path arcs stand in for the insertion delay, and the setup
# arcs of the third routed lane then read 171 ps high at TT.
suppress_msg 1212
foreach library [setting CHECK_LIBS] {
  if {![file exists $library]} {
    error "Liberty file $library is missing"
  }
  read_liberty $library
}
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  error "the session's time unit is not 1 ps"
}
read_verilog [setting CHECK_NETLIST]
link_design [setting CHECK_DESIGN]
set spef [setting CHECK_SPEF]
if {$spef ne ""} {
  read_spef $spef
}
read_sdc [setting CHECK_SDC]
if {$step ni {reference model}} {
  error "unknown step $step"
}
set_propagated_clock [all_clocks]
set clock [get_clocks clk]
set period [get_property $clock period]
set input [get_ports [setting CHECK_INPUT]]
set output [get_ports [setting CHECK_OUTPUT]]
if {[llength $input] != 1 || [llength $output] != 1} {
  error "ports [setting CHECK_INPUT] and [setting CHECK_OUTPUT] not found"
}

# Margin of a setup arc and clock-to-output time, both as period less slack.
proc arc {name paths} {
  if {![llength $paths]} {
    error "no timed path for $name"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    error "no slack for $name ($slack)"
  }
  puts [format "ARC %s %.3f %s" $name [expr {$::period - $slack}] \
    [get_full_name [get_property $path endpoint]]]
}

# The load goes on before anything is timed. Set after the first timing, it replaced the port net's
# parasitics in sta (report_net gave no wire capacitance), and the top's res_out_valid read 8 ps early.
set_load [setting CHECK_LOAD] $output

set_input_delay 0 -clock $clock $input
foreach edge {rise fall} {
  arc setup_$edge [find_timing_paths -${edge}_from $input -path_delay max -group_path_count 1 \
    -endpoint_path_count 1]
}

set_output_delay 0 -clock $clock $output
foreach edge {rise fall} {
  arc clock_to_output_$edge [find_timing_paths -${edge}_to $output -path_delay max \
    -group_path_count 1 -endpoint_path_count 1]
}

set net [sta::find_net [get_full_name $output]]
if {$net eq "NULL"} {
  error "no net named [get_full_name $output]"
}
set wire [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e15}]
puts [format "NET %s wire_capacitance %.3f" [get_full_name $output] $wire]
puts "ARCS DONE"

} message]} {
  puts "ERROR: $message"
  exit 2
}
exit 0
