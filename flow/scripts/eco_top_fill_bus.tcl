# FILL-BUS INPUT HOLD CELLS
# Hold repair after global routing put an HB4xp67 (201 ps at SS) on some feat_in_data bits, which
# then missed setup at SS with the extracted parasitics while other bits missed hold at FF. Each
# hold cell on a failing setup path into the fill bus is swapped for the slowest smaller hold cell,
# or a buffer, that leaves setup at SS and hold at FF both positive; hold repair then adds delay on
# the bits that still miss hold.
proc fill_bus_slack {endpoint delay corner} {
  set ends [find_timing_paths -to $endpoint -path_delay $delay -scenes $corner]
  if {[llength $ends] == 0} {
    error "fill bus: no $delay path to $endpoint at $corner"
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# The paths are read before any swap: a path that timing has searched again is gone.
set fill_bus_cells [dict create]
foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max 0 \
  -group_path_count 100 -endpoint_path_count 1] {
  set endpoint [get_full_name [$path_end pin]]
  if {![string match u_fill_bus.* $endpoint]} continue
  foreach pin [[$path_end path] pins] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [regexp {^HB[1-4]xp67_ASAP7_75t_} [get_property $cell ref_name]]} {
      dict set fill_bus_cells [get_full_name $cell] $endpoint
    }
  }
}

dict for {name endpoint} $fill_bus_cells {
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  regexp {^HB([1-4])xp67_ASAP7_75t_(\w+)$} $master -> size flavour
  set choices {}
  for {set smaller [expr {$size - 1}]} {$smaller >= 1} {incr smaller -1} {
    lappend choices HB${smaller}xp67_ASAP7_75t_$flavour
  }
  lappend choices BUFx2_ASAP7_75t_$flavour
  set best $master
  set best_score -1e9
  foreach choice $choices {
    replace_cell $cell [lindex [get_lib_cells */$choice] 0]
    set setup [fill_bus_slack $endpoint max slow]
    set hold [fill_bus_slack $endpoint min fast]
    puts [format "fill bus: %s %s setup %.1f hold %.1f (%s)" $name $choice $setup $hold $endpoint]
    if {$setup >= 0 && $hold >= 0} {
      set best $choice
      break
    }
    if {min($setup, $hold) > $best_score} {
      set best $choice
      set best_score [expr {min($setup, $hold)}]
    }
  }
  replace_cell $cell [lindex [get_lib_cells */$best] 0]
  puts "fill bus: $name $master -> $best"
}
puts "fill bus: [dict size $fill_bus_cells] hold cells changed"
