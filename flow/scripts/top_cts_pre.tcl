# CLOCK TREE, BEFORE THE BUILD
# The tree is built from the floorplan: the trunk from the north pin down the middle channel to the
# root gate at the spine centre, one node midway between each pair of lane columns, one tap for
# each column on the spine's centre line, and one leaf buffer for each lane beside its clk pin. The tree
# builder then makes a register tree below each column tap and below each clock gate, and the
# lanes' leaves join their column's tap afterwards (top_cts_post.tcl).
set_wire_rc -clock -layer M6
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set node_master [[ord::get_db] findMaster $::env(TOP_CLOCK_BUFFER)]

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_node {master name x y input_net} {
  set block [ord::get_db_block]
  set node [odb::dbInst_create $block $master $name]
  $node setLocation [expr {int($x)}] [expr {int($y)}]
  $node setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$node findITerm A] connect $input_net
  [$node findITerm Y] connect $output
  return $output
}

# CLOCK GATES
# The x1 RVT gates from synthesis are swapped for the x4 gate of TOP_CLOCK_GATE, which has the same
# pins and function, to keep the gated branches short.
set gate_master [[ord::get_db] findMaster $::env(TOP_CLOCK_GATE)]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
puts "clock tree: $swapped clock gates swapped to $::env(TOP_CLOCK_GATE)"

# ROOT GATE
set root_gate [$block findInst u_clock.u_root_gate.u_icg]
if {$root_gate eq "NULL"} {
  error "root gate u_clock.u_root_gate.u_icg not found"
}
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
$root_gate setLocation $centre_x $centre_y
$root_gate setPlacementStatus PLACED
set gated [[$root_gate findITerm GCLK] getNet]

# TRUNK
# The SDC drives clk with a BUFx2, which gave 200 ps of slew into the trunk. A large buffer stands
# in the rows at the top of the middle channel, beside the pin, and drives the trunk.
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set box [$clock_port getBBox]
set trunk_net [odb::dbNet_create $block clock_trunk]
$trunk_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $trunk_net
}
set head [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] clock_trunk_head]
$head setLocation [$box xMin] [expr {[$box yMin] - 6 * $dbu}]
$head setPlacementStatus PLACED
[$head findITerm A] connect $port_net
[$head findITerm Y] connect $trunk_net

# FREE BRANCH
# The wake-up registers at the west end, which sample rst_n and pt_in_valid and hold the root
# gate's enable, come off the free clock too. The tree builder would make one tree of them and the
# root gate, rooted between the west end and the spine centre, which lengthens the trunk; they get
# a branch of their own afterwards, built to the gated registers' latency.
set ::free_clock_pins {}
set free_clock [[$root_gate findITerm CLK] getNet]
foreach iterm [$free_clock getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $root_gate || [$iterm isOutputSignal]} continue
  if {![[$inst getMaster] isSequential]} {
    error "[$inst getName] on the free clock is not a register"
  }
  $iterm disconnect
  lappend ::free_clock_pins $iterm
  puts "clock tree: [$inst getName] held off the free clock"
}
if {[llength $::free_clock_pins] != 3} {
  error "expected the three wake-up registers on the free clock, found [llength $::free_clock_pins]"
}

# LANES
# Column c holds lane c above the spine and lane 7 - c below it.
set ::lane_clock_pins {}
foreach inst [$block getInsts] {
  if {![regexp {^u_lane([0-7])$} [$inst getName] -> number]} continue
  set iterm [$inst findITerm clk]
  if {[$iterm getNet] ne $gated} {
    error "[$inst getName]/clk is not on the root gate's output"
  }
  $iterm disconnect
  dict set ::lane_clock_pins $number $iterm
}

# LANE LEAVES
# Each lane's clk pin has a leaf buffer of its own in the spine beside the pin, symmetric about the
# spine's centre line, so that no lane shares a net with another lane or with a register tree. The
# leaves' inputs join the column taps after the build.
set ::lane_leaves {}
dict for {number iterm} $::lane_clock_pins {
  lassign [iterm_centre $iterm] x y
  set inward [expr {$y > $centre_y ? -3 * $dbu : 3 * $dbu}]
  set leaf [odb::dbInst_create $block $node_master lane_leaf_$number]
  $leaf setLocation [expr {int($x)}] [expr {int($y + $inward)}]
  $leaf setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block lane_leaf_${number}_clk]
  $leaf_net setSigType CLOCK
  [$leaf findITerm Y] connect $leaf_net
  $iterm connect $leaf_net
  dict set ::lane_leaves $number [$leaf findITerm A]
}
if {[dict size $::lane_clock_pins] != 8} {
  error "expected 8 lanes, found [dict size $::lane_clock_pins]"
}
set columns {}
for {set column 0} {$column < 4} {incr column} {
  set upper [iterm_centre [dict get $::lane_clock_pins $column]]
  set lower [iterm_centre [dict get $::lane_clock_pins [expr {7 - $column}]]]
  lappend columns [expr {([lindex $upper 0] + [lindex $lower 0]) / 2}]
}

# COLUMN TREE
set left_x [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}]
set right_x [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]
# The root node drives two branches of some 250 um each, so each has a repeater midway.
set root_net [add_node $node_master column_tree_root $centre_x $centre_y $gated]
set west_net [add_node $node_master column_tree_west_repeater [expr {($left_x + $centre_x) / 2}] $centre_y $root_net]
set west_net [add_node $node_master column_tree_west $left_x $centre_y $west_net]
set east_net [add_node $node_master column_tree_east_repeater [expr {($right_x + $centre_x) / 2}] $centre_y $root_net]
set east_net [add_node $node_master column_tree_east $right_x $centre_y $east_net]
set ::column_nets {}
for {set column 0} {$column < 4} {incr column} {
  set parent [expr {$column < 2 ? $west_net : $east_net}]
  lappend ::column_nets [add_node $node_master column_tap_$column [lindex $columns $column] $centre_y $parent]
}

# The top's registers and clock gates go to the tap of the column they stand in.
set bounds [list [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}] \
  [expr {([lindex $columns 1] + [lindex $columns 2]) / 2}] \
  [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]]
set moved {0 0 0 0}
foreach iterm [$gated getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $root_gate || [$inst getName] eq "column_tree_root"} continue
  lassign [iterm_centre $iterm] x y
  set column 0
  foreach bound $bounds {
    if {$x > $bound} {
      incr column
    }
  }
  $iterm disconnect
  $iterm connect [lindex $::column_nets $column]
  lset moved $column [expr {[lindex $moved $column] + 1}]
}
puts "clock tree: column taps carry $moved sinks"

# The builder makes trees below the four taps and below every clock gate, and leaves the column
# tree as it stands.
# The gates' output nets are renamed, since the builder finds no net whose name holds escaped
# brackets (CTS-0056).
set tree_nets [lmap net $::column_nets {$net getName}]
set index 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ne $root_gate} {
    set net [[$inst findITerm GCLK] getNet]
    $net rename gate_branch_$index
    lappend tree_nets gate_branch_$index
    incr index
  }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tree_nets}"
puts "clock tree: trees below [llength $tree_nets] nets"
