# Run as openroad -gui with QT_QPA_PLATFORM=offscreen. Under that platform save_image writes nothing
# unless it is given an area, so the die or the crop is always named.
proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc centre {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc note {x y text colour {size 0}} {
  add_label -position [list $x $y] -anchor center -color $colour \
    -size [expr {$size > 0 ? $size : $::label_size}] $text
}

proc label {box text colour {size 0}} {
  lassign [centre $box] x y
  note $x $y $text $colour $size
}

# The top's lane rows: the highest edge below the middle and the lowest above it.
proc spine_edges {macros die} {
  set middle [expr {[$die yMax] / 2}]
  set lower [lmap inst $macros {expr {[[$inst getBBox] yMax] < $middle ? [[$inst getBBox] yMax] : [continue]}}]
  set upper [lmap inst $macros {expr {[[$inst getBBox] yMin] > $middle ? [[$inst getBBox] yMin] : [continue]}}]
  return [list [tcl::mathfunc::max {*}$lower] [tcl::mathfunc::min {*}$upper]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Nets on the paths of buffers, and of clock gates unless told otherwise, from a net to every
# instance whose name matches the pattern. The search stops at registers and macros.
proc path_nets {start pattern {through_gates 1}} {
  set ::path_ends {}
  set parents [dict create [$start getName] {}]
  set queue [list $start]
  set found {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match $pattern [$inst getName]]} {
        lappend found [$net getName]
        lappend ::path_ends [$inst getName]
        continue
      }
      set gate [string match ICG* [$master getName]]
      if {[$master isBlock] || ([$master isSequential] && !$gate) || ($gate && !$through_gates)} continue
      set next [output_net $inst]
      if {$next eq "NULL" || [dict exists $parents [$next getName]]} continue
      dict set parents [$next getName] [$net getName]
      lappend queue $next
    }
  }
  set nets {}
  foreach name $found {
    while {$name ne "" && ![dict exists $nets $name]} {
      dict set nets $name 1
      set name [dict get $parents $name]
    }
  }
  return [dict keys $nets]
}

if {[catch {
  read_db $::env(IMAGE_ODB)
  set block [ord::get_db_block]
  set design [$block getName]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set area [list 0 0 [microns [$die xMax]] [microns [$die yMax]]]
  set crop [expr {[info exists ::env(IMAGE_CROP)] ? $::env(IMAGE_CROP) : ""}]
  set width $::env(IMAGE_WIDTH)
  set ::label_size [expr {$design eq "volcano_ppu" ? 14 : 12}]
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  if {[llength $macros] == 0} {
    fail "$design has no macros"
  }

  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Labels" visible true

  switch $::env(IMAGE_VIEW) {
    floorplan {
      # FLOORPLAN AND CELL DENSITY
      gui::set_display_controls "Layers/*" visible true
      gui::set_display_controls "Instances/StdCells/*" visible false
      gui::set_display_controls "Heat Maps/Placement Density" visible true
      gui::set_heatmap Placement GridX 2
      gui::set_heatmap Placement GridY 2
      gui::set_heatmap Placement ShowLegend 1

      # The legend is drawn in the top right corner, so the picture gets a margin there.
      lset area 2 [expr {[lindex $area 2] * 1.12}]

      # The macros count as full, so bins at 100% are left undrawn to show the macros beneath.
      gui::set_heatmap Placement DisplayMax 99.5
      gui::set_heatmap Placement ShowMax 0

      # MACRO NAMES
      foreach inst $macros {
        set name [$inst getName]
        if {$design eq "volcano_ppu"} {
          label [$inst getBBox] $name white 20
        } else {
          regsub {^u_tile_buffer\.g_set\\\[(\d)\\\]\.g_bank\\\[(\d)\\\].*} $name {set \1 bank \2} name
          regsub {^u_sort\.u_(\w+)\.u_macro$} $name {\1} name
          label [$inst getBBox] $name white
        }
      }

      # SPINE AND CHANNELS
      # Channels are the gaps of 25 um or less between macros side by side.
      set boxes [lmap inst $macros {$inst getBBox}]
      set channels {}
      foreach left $boxes {
        foreach right $boxes {
          set gap [expr {[$right xMin] - [$left xMax]}]
          if {$gap <= 0 || [microns $gap] > 25} continue
          set bottom [expr {max([$left yMin], [$right yMin])}]
          set top [expr {min([$left yMax], [$right yMax])}]
          if {$top <= $bottom} continue
          dict set channels "[$left xMax] $bottom" [list [$left xMax] $bottom [$right xMin] $top]
        }
      }
      dict for {key channel} $channels {
        lassign $channel x0 y0 x1 y1
        note [microns [expr {($x0 + $x1) / 2}]] [microns [expr {$y0 + ($y1 - $y0) / 4}]] \
          channel yellow $::label_size
      }
      if {$design eq "volcano_ppu"} {
        lassign [spine_edges $macros $die] lower upper
        note [microns [expr {[$die xMax] / 4}]] [microns [expr {($lower + $upper) / 2}]] spine yellow 20
      } else {
        # The lane's clock, like its other spine pins, is on the spine edge.
        set pin [lindex [[$block findBTerm clk] getBPins] 0]
        set y [expr {[[$pin getBBox] yMin] < [$die yMax] / 2 ? 4 : [microns [$die yMax]] - 4}]
        note [microns [expr {[$die xMax] / 4}]] $y "spine edge" yellow $::label_size
      }
      puts "image: [llength $macros] macros, [dict size $channels] channels"
    }

    clock {
      # CLOCK NETS AND BUFFERS
      # Only highlighted objects are drawn: highlights show at any zoom, whereas the clock nets in
      # their layer colours are lost among the cells at the size of the picture.
      gui::set_display_controls "Layers/*" visible true
      gui::set_display_controls "Shape Types/Routing/*" visible true
      gui::set_display_controls "Instances/*" visible false
      gui::set_display_controls "Instances/Macro" visible true
      gui::set_display_controls "Nets/*" visible false

      set clock_net [[$block findBTerm clk] getNet]
      if {$design eq "volcano_ppu"} {
        set root_gate [$block findInst u_clock.u_root_gate.u_icg]
        if {$root_gate eq "NULL"} {
          fail "no root gate u_clock.u_root_gate.u_icg"
        }
        set trunk [path_nets $clock_net u_clock.u_root_gate.u_icg]
        set tree [path_nets [output_net $root_gate] column_tap_*]
        set taps [lsort -unique $::path_ends]
      } else {
        # The builder makes one tree for the registers and one for the clock gates, each with a
        # root buffer clkbuf_0_*. The trunk is what lies between the clk pin and those roots.
        set trunk [path_nets $clock_net clkbuf_0_* 0]
        set roots [lsort -unique $::path_ends]
        if {[llength $roots] == 0} {
          fail "no root buffer clkbuf_0_* on the clk pin"
        }
        set tree {}
        set taps {}
        foreach name $roots {
          set tree [concat $tree [path_nets [output_net [$block findInst $name]] clkbuf_*__f_* 0]]
          set taps [concat $taps $::path_ends]
        }
        set tree [lsort -unique $tree]
        set taps [lsort -unique $taps]
      }
      if {[llength $trunk] == 0 || [llength $tree] == 0} {
        fail "no trunk or tree found from the clk pin"
      }

      # MARKS
      # Each kind of clock object gets a highlight group, whose colour the key names.
      set key {
        trunk 4 red
        tree 1 yellow
        taps 2 cyan
        gates 3 magenta
        flow 0 green
        builder 5 dark_green
      }
      foreach {kind group colour} $key {
        dict set groups $kind $group
        dict set colours $kind $colour
      }
      set marked [concat $trunk $tree]
      foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && [$net getName] ni $marked} {
          gui::highlight_net [$net getName] [dict get $groups builder]
        }
      }
      foreach name $trunk {
        gui::highlight_net $name [dict get $groups trunk]
      }
      foreach name $tree {
        gui::highlight_net $name [dict get $groups tree]
      }
      set gates 0
      foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {$name in $taps} {
          gui::highlight_inst $name [dict get $groups taps]
        } elseif {[string match ICG* $master]} {
          gui::highlight_inst $name [dict get $groups gates]
          incr gates
        } elseif {[regexp {^(clock_|column_|top_delay|lane_delay|free_|far_leaf|sram_clkbuf)} $name]} {
          gui::highlight_inst $name [dict get $groups flow]
        } elseif {[regexp {^(clk|delaybuf)} $name]} {
          gui::highlight_inst $name [dict get $groups builder]
        }
      }

      # Taps and gates are too small to see at this scale, so each gets a mark.
      foreach inst [$block getInsts] {
        if {[$inst getName] in $taps} {
          label [$inst getBBox] + [dict get $colours taps] [expr {$::label_size + 6}]
        } elseif {[string match ICG* [[$inst getMaster] getName]]} {
          label [$inst getBBox] x [dict get $colours gates] [expr {$::label_size + 2}]
        }
      }

      # KEY
      set step [expr {1.5 * $::label_size * [microns [$die xMax]] / $width}]
      set y [expr {[microns [$die yMax]] - $step}]
      foreach {kind text} {trunk "trunk" tree "tree above the taps" taps "taps" gates "clock gates" \
        flow "buffers placed by the flow scripts" builder "nets and buffers of the tree builder"} {
        add_label -position [list 2 $y] -anchor "left center" -color [dict get $colours $kind] \
          -size $::label_size $text
        set y [expr {$y - $step}]
      }

      # LABELS
      set clock_pins [lmap pin [[$block findBTerm clk] getBPins] {$pin getBBox}]
      lassign [centre [lindex $clock_pins 0]] x y
      note $x [expr {$y > [microns [$die yMax]] / 2 ? $y - 3 : $y + 3}] "clk pin" white $::label_size
      if {$design eq "volcano_ppu"} {
        lassign [centre [$root_gate getBBox]] x y
        note $x [expr {$y - 6}] "root gate" magenta $::label_size
        foreach inst [$block getInsts] {
          set name [$inst getName]
          if {[regexp {^column_tap_(\d)$} $name -> column]} {
            lassign [centre [$inst getBBox]] x y
            note $x [expr {$y + 6}] "tap $column" cyan $::label_size
          } elseif {[regexp {^column_tree_(root|west|east)$} $name -> node] && $node ne "root"} {
            lassign [centre [$inst getBBox]] x y
            note $x [expr {$y - 6}] "tree $node" yellow $::label_size
          } elseif {[[$inst getMaster] isBlock]} {
            set pin [$inst findITerm clk]
            lassign [centre [$pin getBBox]] x y
            note $x [expr {$y > [microns [$die yMax]] / 2 ? $y + 8 : $y - 8}] "$name/clk" white $::label_size
          }
        }
      } else {
        foreach name $roots {
          set root [$block findInst $name]
          label [$root getBBox] [expr {[string match *_regs $name] ? "register tree root" : "gate tree root"}] yellow
        }
        set drivers {}
        foreach name $trunk {
          set driver [[$block findNet $name] getFirstOutput]
          if {$driver ne "NULL"} {
            lappend drivers [$driver getInst]
          }
        }
        if {[llength $drivers]} {
          lassign [centre [[lindex $drivers [expr {[llength $drivers] / 2}]] getBBox]] x y
          note [expr {$x + 8}] $y "trunk" red $::label_size
        }
      }
      puts "image: [llength $trunk] trunk nets, [llength $tree] tree nets, [llength $taps] taps, $gates clock gates"
    }

    default {
      fail "IMAGE_VIEW is floorplan or clock, not $::env(IMAGE_VIEW)"
    }
  }

  # The top's spine with 20 um of the lane rows on either side.
  if {$crop eq "spine"} {
    lassign [spine_edges $macros $die] lower upper
    set area [list 0 [expr {[microns $lower] - 20}] [microns [$die xMax]] [expr {[microns $upper] + 20}]]
  } elseif {$crop ne ""} {
    fail "IMAGE_CROP is spine or empty, not $crop"
  }

  file mkdir [file dirname $::env(IMAGE_FILE)]
  file delete -force $::env(IMAGE_FILE)
  save_image -area $area -width $width $::env(IMAGE_FILE)
  if {![file exists $::env(IMAGE_FILE)]} {
    fail "no image written to $::env(IMAGE_FILE)"
  }
  puts "image: $::env(IMAGE_FILE), $width pixels wide"
} message]} {
  fail $message
}
exit
