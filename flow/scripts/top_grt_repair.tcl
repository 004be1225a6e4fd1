# REPAIR AFTER GLOBAL ROUTE, TOP
# The shared repair step (grt_repair.tcl), with the hold cells free only while timing is repaired.
set top_grt_scripts [file dirname [info script]]
source $top_grt_scripts/hold_cells.tcl
rename repair_timing_helper repair_timing_helper_of_flow
proc repair_timing_helper {args} {
  set cells [hold_cells]
  unset_dont_use $cells
  set code [catch {repair_timing_helper_of_flow {*}$args} result options]
  set_dont_use $cells
  return -options $options $result
}
# SCAN HOPS
# The flow times the scan hops into SI at the functional period, while sign-off holds scan_en at 0
# in func and judges them against the 10 ns shift clock. Setup repair after global route ran back
# and forth on u_input.skid_data[53]/SI and stopped in the incremental global route (GRT-0228,
# edge usage 65535), so their setup is left out of repair here; their hold is still repaired.
set_false_path -setup -to [get_pins */SI]

# TREE ROUTES
# The trunk and the H-tree were routed at the tree step (top_tree_route.tcl), and global routing
# leaves a routed net out, so the repair would see them without wires. Reading a segment file
# replaces every route, so this stage's routes are written out and read back together with the
# tree's.
set tree_segments $::env(RESULTS_DIR)/4_tree.segs
if {![file isfile $tree_segments]} {
  error "the tree step's routes $tree_segments are missing"
}
write_global_route_segments $::env(RESULTS_DIR)/5_1_signal.segs
set combined [open $::env(RESULTS_DIR)/5_1_all.segs w]
foreach part [list $tree_segments $::env(RESULTS_DIR)/5_1_signal.segs] {
  set input [open $part]
  fcopy $input $combined
  close $input
}
close $combined
read_global_route_segments $::env(RESULTS_DIR)/5_1_all.segs

# The tree's names, from the segment file.
set tree_names {}
set input [open $tree_segments]
set previous ""
while {[gets $input line] >= 0} {
  if {$line eq "("} {
    lappend tree_names $previous
  }
  set previous $line
}
close $input

# Incremental global routing drops the wire of any routed net whose cell is resized or moved, so
# repair leaves the tree's nets and every cell on them as they are.
set tree_cells {}
foreach name $tree_names {
  foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "CORE"} {
      lappend tree_cells [[$iterm getInst] getName]
    }
  }
}
set_dont_touch [get_nets $tree_names]
set_dont_touch [get_cells [lsort -unique $tree_cells]]

set code [catch {source $top_grt_scripts/grt_repair.tcl} result options]

if {$code == 0} {
  # The tree's nets leave this stage with their wires and without guides, so that the detailed
  # router keeps them as they are.
  foreach name $tree_names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "tree net $name is missing or has lost its wire"
    }
    $net clearGuides
  }
  puts "tree routes: [llength $tree_names] nets keep the tree step's wires"
  # The route stage's check for a global route reads these back (top_route_pre.tcl).
  write_global_route_segments $::env(RESULTS_DIR)/5_1_grt.segs
}
rename repair_timing_helper {}
rename repair_timing_helper_of_flow repair_timing_helper
return -options $options $result
