# CLOCK TREE, BEFORE THE BUILD
# The platform estimates clock wires at 51 ohm/um; the tree's trunks run on M5 (19 ohm/um), so its
# RC is taken from that layer.
set_wire_rc -clock -layer M5

# The clock gates are mapped to the x1 RVT cell, whose delay at the slow corner sets the gated
# branches' latency and so, after balancing, the whole tree's. They are swapped for the x4 gate of
# LANE_CLOCK_GATE, which has the same pins and function.
set gate_master [[ord::get_db] findMaster $::env(LANE_CLOCK_GATE)]
if {$gate_master eq "NULL"} {
  error "no clock gate cell $::env(LANE_CLOCK_GATE)"
}
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
puts "clock tree: $swapped clock gates swapped to $::env(LANE_CLOCK_GATE)"

# The SRAM clock pins come off the clock before the tree is built. On one tree with the registers
# the builder puts them on a macro branch of its own, clocked well apart from the flops; they are
# hung on the register tree afterwards, about 50 ps ahead of the registers (lane_cts_post.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} continue
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL"} {
    error "SRAM [$inst getName] has no clk pin"
  }
  set net [$iterm getNet]
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins held off the tree"
if {[llength $::sram_clock_pins] != 10} {
  error "expected the lane's 10 SRAMs, found [llength $::sram_clock_pins]"
}
