# Macro placement from the data flow

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set notch_width [expr {round($::env(NOTCH_WIDTH) * $dbu)}]
set notch_height [expr {round($::env(NOTCH_HEIGHT) * $dbu)}]

# Snap origins to the sites and the M3 and M5 tracks in x, and to the M4 tracks in y,
# so that the M4 pins on the left edge sit on tracks in both orientations.
set x_grid [expr {round(0.432 * $dbu)}]
set y_grid [expr {round(0.048 * $dbu)}]
set channel [expr {int(ceil($::env(MACRO_CHANNEL_WIDTH) * $dbu / $x_grid)) * $x_grid}]

# Find the macros by master, and their index by name
proc find_macros_of {master_name prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {![regexp "${prefix}\\D*?(\\d+)" [$inst getName] -> index]} {
      error "macros: no index in [$inst getName]"
    }
    dict set found $index $inst
  }
  return $found
}
set banks [find_macros_of fakeram7_256x256 g_bank]
set lines [find_macros_of fakeram7_64x256 g_line]
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7} || [lsort -integer [dict keys $lines]] ne {0 1}} {
  error "macros: expected banks 0 to 7 and line buffers 0 and 1, found [dict keys $banks] and [dict keys $lines]"
}

# Fix one macro in place
proc put_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "macros: [$inst getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}] $orient"
}

# Place one row of four banks, flush with the east edge
# MY puts the pins on the right edge and R0 on the left, so the first and second bank face one
# channel and the third and fourth another, while the second and third stand back to back. These
# two keep MACRO_PAIR_GAP apart, because their obstructions reach the macro edges on M1 to M4 and
# would break the spacing rule where they touch.
proc place_bank_row {indexes y} {
  upvar banks banks width width x_grid x_grid channel channel
  set pair_gap [expr {int(ceil($::env(MACRO_PAIR_GAP) * [[ord::get_db_block] getDbUnitsPerMicron] / $x_grid)) * $x_grid}]
  set master [[dict get $banks [lindex $indexes 0]] getMaster]
  set macro_width [$master getWidth]
  set x [expr {(($width - $macro_width) / $x_grid) * $x_grid}]
  foreach index [lreverse $indexes] orient {R0 MY R0 MY} gap [list 0 $channel $pair_gap $channel] {
    set x [expr {$x - $gap}]
    put_macro [dict get $banks $index] $x $y $orient
    set x [expr {(($x - $macro_width) / $x_grid) * $x_grid}]
  }
}

# Place banks 0 to 3 along the south edge of the east leg and banks 4 to 7 along the north edge
set bank_height [[[dict get $banks 0] getMaster] getHeight]
place_bank_row {0 1 2 3} 0
set north_row [expr {(($height - $bank_height) / $y_grid) * $y_grid}]
place_bank_row {4 5 6 7} $north_row

# Place the line buffers at the west end of the band between the bank rows, facing each other
# Line buffer 0 stands by the notch and line buffer 1 right over bank 1, so that the mouths of the
# channels between banks 0 and 1 and between banks 4 and 5 open into the space between them, where the
# window builder sits. Over a channel's mouth a line buffer left the channel's nets only the gaps above
# and below it, and global routing overflowed there. Both are centred in the band. Line buffer 0 stands
# LINE_BUFFER_NOTCH_CLEARANCE east of the notch, because the pixel pins on both notch edges meet at its
# corner and their nets need a way from the area above the notch to the band under the line buffer.
set line_master [[dict get $lines 0] getMaster]
set line_width [$line_master getWidth]
set line_height [$line_master getHeight]
set band_low $bank_height
set band_high $north_row
set gap [expr {($band_high - $band_low - $line_height) / 2}]
if {$gap < 0} {
  error "macros: the line buffers do not fit between the bank rows"
}
set y [expr {(($band_low + $gap) / $y_grid) * $y_grid}]
set x [expr {(($notch_width + round($::env(LINE_BUFFER_NOTCH_CLEARANCE) * $dbu) + $x_grid - 1) / $x_grid) * $x_grid}]
put_macro [dict get $lines 0] $x $y MY
set x [[dict get $banks 1] getBBox]
put_macro [dict get $lines 1] [$x xMin] $y R0

# Check that every macro lies inside the die, clear of the notch and of the others
set boxes {}
foreach inst [concat [dict values $banks] [dict values $lines]] {
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lassign $corners x1 y1 x2 y2
  if {$x1 < 0 || $y1 < 0 || $x2 > $width || $y2 > $height} {
    error "macros: [$inst getName] lies outside the die"
  }
  if {$x1 < $notch_width && $y1 < $notch_height} {
    error "macros: [$inst getName] overlaps the notch"
  }
  foreach {other other_corners} $boxes {
    lassign $other_corners u1 v1 u2 v2
    if {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
      error "macros: [$inst getName] overlaps $other"
    }
  }
  lappend boxes [$inst getName] $corners
}
puts "macros: [expr {[llength $boxes] / 2}] macros placed"

# Keep the logic out of the mouths of the bank channels
# Each channel carries the pins of two banks, about 1,100 nets, which turn into the band where it
# opens. Global routing overflowed by a track or two on both sides of the band's edge there, with the
# cells packed as elsewhere. The blockages are soft, since the rows' taps stand in them.
set mouth_depth [expr {round($::env(CHANNEL_MOUTH_DEPTH) * $dbu)}]
foreach {left right} {0 1 2 3} {
  set x1 [[[dict get $banks $left] getBBox] xMax]
  set x2 [[[dict get $banks $right] getBBox] xMin]
  foreach {y1 y2} [list [expr {$band_low - $mouth_depth}] [expr {$band_low + $mouth_depth}] \
                        [expr {$band_high - $mouth_depth}] [expr {$band_high + $mouth_depth}]] {
    set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    $blockage setSoft
  }
}
puts "macros: logic kept out of the mouths of the bank channels, $::env(CHANNEL_MOUTH_DEPTH) um each way"
