# TREE ROUTE
# The trunk and the H-tree are routed before any signal net, alone, on M6 and M7. Routed among the
# signal nets with one clock layer range for every clock net that drives no register, the router
# put the west branch on M4 (38% of the tree's wire on M4 and M5), and the west lanes' clk pins
# then came 45 ps later than the tree step had planned. The detailed router routes these nets
# here on global routes of their own; global routing leaves a routed net as it stands, and the
# stage's repair reads these routes back for its parasitics (top_grt_repair.tcl).
set block [ord::get_db_block]

# The nets on the path from the clk port to each lane's clk pin, and to each register of the free
# branch, which copies the gated tree's path to column 0 and must share its wires' layers.
proc tree_path_nets {sinks} {
  set found {}
  set names {}
  foreach sink $sinks {
    set net [$sink getNet]
    while {[llength [$net getBTerms]] == 0} {
      if {[$net getName] ni $names} {
        lappend found $net
        lappend names [$net getName]
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        error "tree route: [$net getName] has no driver"
      }
      set input [$driver findITerm CLK]
      if {$input eq "NULL"} {
        set input [$driver findITerm A]
      }
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        error "tree route: no clock input on [$driver getName]"
      }
      set net [$input getNet]
    }
    if {[$net getName] ni $names} {
      lappend found $net
      lappend names [$net getName]
    }
  }
  return $found
}

set sinks {}
set free_sinks 0
foreach inst [$block getInsts] {
  if {[regexp {^u_lane[0-7]$} [$inst getName]]} {
    lappend sinks [$inst findITerm clk]
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![[$inst getMaster] isSequential]} continue
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match free_* [[$iterm getInst] getName]]} {
      lappend sinks $clock
      incr free_sinks
    }
  }
}
if {$free_sinks < 3} {
  error "tree route: $free_sinks registers on the free branch, expected its three"
}
set path_nets [tree_path_nets $sinks]
if {[llength $path_nets] < 20} {
  error "tree route: [llength $path_nets] nets from clk to the lanes, the tree has at least 20"
}

# Nets whose pins lie within 10 um of each other are pin access and delay chain links, which the
# flow routes as usual: global routing after repair reroutes such nets beside the cells that it
# changes, and drops their wires.
set tree_nets {}
foreach net $path_nets {
  set xs {}
  set ys {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span >= 10 * [$block getDbUnitsPerMicron]} {
    lappend tree_nets $net
  }
}

# The cells on the path stay where they are from here on, so that the wires stay connected.
set held 0
foreach net $path_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] ne "FIRM"} {
      $inst setPlacementStatus FIRM
      incr held
    }
  }
}

set access_args {}
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$access_args

# The tree's nets keep double spacing among themselves in this route: without it the west
# repeater's net and the west branch ran 125 um on adjacent M6 tracks, and the routed branch to
# lanes 1 and 6 came 18 ps over its global-route figure. The rule is the tree builder's on column
# tap 0's net; nets that get it here lose it again after this route, since the rule on a kept wire
# stops the later detailed routing (the one-track strips of top_route_pre.tcl keep the signal
# wires off instead).
set tap_net [$block findNet column_tap_0_clk]
if {$tap_net eq "NULL" || [$tap_net getNonDefaultRule] eq "NULL"} {
  error "tree route: column tap 0's net has no non-default rule to copy"
}
set tree_rule [$tap_net getNonDefaultRule]
set tree_ruled {}
foreach net $tree_nets {
  if {[$net getNonDefaultRule] eq "NULL"} {
    $net setNonDefaultRule $tree_rule
    lappend tree_ruled $net
  }
}
puts "tree route: double spacing set on [llength $tree_ruled] of [llength $tree_nets] nets for their own route"

# Only these nets are routed in this session, so the signal range binds them as well.
set_routing_layers -signal $::env(TOP_TREE_LAYERS) -clock $::env(TOP_TREE_LAYERS)
set_nets_to_route [lmap net $tree_nets {$net getName}]
global_route -verbose
write_global_route_segments $::env(RESULTS_DIR)/4_tree.segs

# The layer ranges are kept in the database, and the detailed router needs the low layers for pin
# access: the flow's ranges are set again first.
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
detailed_route {*}$access_args -verbose 1
set markers [drt::detailed_route_num_drvs]
if {$markers > 0} {
  error "tree route: $markers router markers on the tree's nets"
}

foreach net $tree_ruled {
  $net setNonDefaultRule NULL
}
foreach net $tree_nets {
  if {[$net getWire] eq "NULL"} {
    error "tree route: [$net getName] has no wire"
  }
  $net clearGuides
}
puts "tree route: [llength $tree_nets] of [llength $path_nets] nets to the lanes and $free_sinks free-branch registers routed, $held cells held in place"
report_wire_length -net [lmap net $tree_nets {$net getName}] -detailed_route -verbose
