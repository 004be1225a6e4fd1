# HOLD CELLS
# The kit's hold cells HB1xp67 to HB4xp67 give more delay for their area than a buffer does, but
# they are weak drivers. Freed for the whole top flow (the second routed top), they ended as 76 of
# the 172 output port buffers and 356 of the 457 input port buffers, some of them from placement,
# before any hold repair, and three of those output buffers drove 70 um to their pins over the
# capacitance limit. At the top they are freed only while timing repair runs, which uses them for
# hold; the rest of the flow keeps the platform's list.
proc hold_cells {} {
  set cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* \
    */HB4xp67_ASAP7_75t_*}]
  if {[llength $cells] == 0} {
    error "hold cells: no HB1xp67 to HB4xp67 in the loaded libraries"
  }
  return $cells
}

# Runs the flow's timing repair with the hold cells free.
proc repair_timing_with_hold_cells {args} {
  set cells [hold_cells]
  unset_dont_use $cells
  set code [catch {repair_timing_helper {*}$args} result options]
  set_dont_use $cells
  return -options $options $result
}
