# Draws the placement of a database as a PNG: macros, halos' rows left free, standard cells by kind
# and pins. The GUI cannot write images on this machine, so the picture is rasterised here.
read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set scale [expr {[info exists ::env(IMAGE_UM_PER_PIXEL)] ? $::env(IMAGE_UM_PER_PIXEL) : 0.2}]
set width [expr {int(ceil([$die dx] / double($dbu) / $scale))}]
set height [expr {int(ceil([$die dy] / double($dbu) / $scale))}]

set colours {
  die {24 24 28}
  row {44 44 52}
  blockage {90 70 30}
  macro {150 150 175}
  flop {70 140 255}
  gate {255 200 40}
  buffer {70 220 120}
  physical {85 85 95}
  logic {225 95 95}
  pin {255 255 255}
}
set pixels [lrepeat [expr {$width * $height}] [dict get $colours die]]

proc fill {box colour} {
  upvar pixels pixels width width height height scale scale dbu dbu
  set x0 [expr {max(0, int([lindex $box 0] / double($dbu) / $scale))}]
  set y0 [expr {max(0, int([lindex $box 1] / double($dbu) / $scale))}]
  set x1 [expr {min($width - 1, max($x0, int(ceil([lindex $box 2] / double($dbu) / $scale)) - 1))}]
  set y1 [expr {min($height - 1, max($y0, int(ceil([lindex $box 3] / double($dbu) / $scale)) - 1))}]
  for {set y $y0} {$y <= $y1} {incr y} {
    set base [expr {($height - 1 - $y) * $width}]
    for {set x $x0} {$x <= $x1} {incr x} {
      lset pixels [expr {$base + $x}] $colour
    }
  }
}

proc box_of {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# ROWS AND BLOCKAGES
foreach row [$block getRows] {
  fill [box_of [$row getBBox]] [dict get $colours row]
}
foreach blockage [$block getBlockages] {
  fill [box_of [$blockage getBBox]] [dict get $colours blockage]
}

# INSTANCES
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] ne "CORE"} {
    set kind physical
  } elseif {[string match ICG* $name]} {
    set kind gate
  } elseif {[$master isSequential]} {
    set kind flop
  } elseif {[regexp {^(BUF|INV|HB)} $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  fill [box_of [$inst getBBox]] [dict get $colours $kind]
}

# PINS
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      set box [box_of $shape]
      set grow [expr {round($scale * $dbu)}]
      fill [list [expr {[lindex $box 0] - $grow}] [expr {[lindex $box 1] - $grow}] \
        [expr {[lindex $box 2] + $grow}] [expr {[lindex $box 3] + $grow}]] [dict get $colours pin]
    }
  }
}

# PNG
proc chunk {type data} {
  set body [binary format a4 $type]$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set raw {}
for {set y 0} {$y < $height} {incr y} {
  append raw \x00 [binary format c* [concat {*}[lrange $pixels [expr {$y * $width}] [expr {($y + 1) * $width - 1}]]]]
}
set file [open $::env(IMAGE_FILE) wb]
puts -nonewline $file \x89PNG\r\n\x1a\n
puts -nonewline $file [chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $file [chunk IDAT [zlib compress $raw 6]]
puts -nonewline $file [chunk IEND {}]
close $file
puts "image: $::env(IMAGE_FILE) ($width x $height, $scale um a pixel)"
