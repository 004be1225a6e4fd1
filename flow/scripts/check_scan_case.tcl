# Proof of the functional SDC's setup exception on the scan inputs (see that SDC's section SCAN
# INPUTS IN FUNCTIONAL OPERATION). The exception holds where two things are true with scan_en at 0:
# the scan enable pin of every flop whose scan input it names is constant 0, and that flop's next
# state then does not depend on its scan input. The first is read from the timer's constant
# propagation of the SDC's case analysis through the netlist of the given database, the second from
# each flop's next-state function in the kit's Liberty, evaluated for every value of D and SI. The
# check fails on any flop whose enable is not constant 0, on a next state that depends on SI, on a
# flop type whose function it cannot find or read, and when the exception's pattern matches no pin.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
set sdc $::env(CHECK_SDC)
read_sdc $sdc
set failures {}

# The exception's own pattern, as the SDC writes it.
set pattern {*/SI}
set file [open $sdc]
set text [read $file]
close $file
if {[string first "set scan_inputs \[get_pins -quiet $pattern\]" $text] < 0 \
  || [string first "set_false_path -setup -to \$scan_inputs" $text] < 0} {
  lappend failures "$sdc has no exception 'set_false_path -setup -to' the pins of 'get_pins -quiet $pattern'"
}

# NEXT STATE
# The flop types' next-state functions, from the slow corner's sequential libraries of the kit.
proc next_state_of {master} {
  foreach lib [glob -nocomplain $::env(PLATFORM_DIR)/lib/NLDM/*SEQ*_SS_*.lib*] {
    if {[string match *.gz $lib]} {
      set input [open "|gzip -dc $lib"]
    } else {
      set input [open $lib]
    }
    set text [read $input]
    close $input
    set start [string first "cell ($master)" $text]
    if {$start < 0} continue
    set end [string first "\n  cell (" $text [expr {$start + 1}]]
    set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    if {[regexp {ff \(([A-Za-z0-9_]+),[A-Za-z0-9_]+\)[^\}]*next_state : "([^"]+)"} $body -> state function]} {
      return [list $state $function]
    }
    return ""
  }
  return ""
}

# 1 when the function gives the same value for SI at 0 and at 1, for each D, with SE at 0.
proc ignores_si {function} {
  foreach d {0 1} {
    set values {}
    foreach si {0 1} {
      set expression [string map {* && + ||} $function]
      regsub -all {\mSE\M} $expression 0 expression
      regsub -all {\mSI\M} $expression $si expression
      regsub -all {\mD\M} $expression $d expression
      if {![regexp {^[01!&|() ]+$} $expression]} {
        error "next state '$function' holds names other than D, SE and SI"
      }
      lappend values [expr $expression]
    }
    if {[lindex $values 0] != [lindex $values 1]} {
      return 0
    }
  }
  return 1
}

# ENABLES
set pins [get_pins $pattern]
if {[llength $pins] == 0} {
  lappend failures "get_pins $pattern matches no pin"
}
set masters {}
set not_zero 0
foreach pin $pins {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict incr masters $master
  set enable [sta::find_pin $name/SE]
  if {$enable eq "NULL" || $enable eq ""} {
    lappend failures "$name ($master) has SI but no SE"
    continue
  }
  set value [sta::pin_sim_logic_value $enable]
  if {$value ne "0"} {
    incr not_zero
    if {$not_zero <= 20} {
      lappend failures "$name/SE is '$value' with scan_en at 0, not constant 0"
    }
  }
}
if {$not_zero > 20} {
  lappend failures "[expr {$not_zero - 20}] more SE pins not constant 0"
}
dict for {master count} $masters {
  set found [next_state_of $master]
  if {$found eq ""} {
    lappend failures "no next-state function found for $master"
    continue
  }
  lassign $found state function
  if {[catch {ignores_si $function} ignores]} {
    lappend failures "$master: $ignores"
  } elseif {!$ignores} {
    lappend failures "$master: next state of $state, '$function', depends on SI with SE at 0"
  } else {
    puts "scan case: $master ($count flops): next state of $state, '$function', ignores SI with SE at 0"
  }
}
puts "scan case: [llength $pins] pins match $pattern, [expr {[llength $pins] - $not_zero}] with SE constant 0"

# VERDICT
if {[llength $failures]} {
  foreach message $failures {
    puts "FAIL: $message"
  }
  exit 1
}
puts "scan case check: $sdc, every flop that its scan-input exception names captures D with scan_en at 0"
