# Pin placement by edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
set notch_width [expr {round($::env(NOTCH_WIDTH) * $dbu)}]
set notch_height [expr {round($::env(NOTCH_HEIGHT) * $dbu)}]
set bank_master [[ord::get_db] findMaster fakeram7_256x256]
set bank_height [$bank_master getHeight]

# Snap a position to the nearest track of a layer
proc track_position {layer_name wanted} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {[[[ord::get_db_tech] findLayer $layer_name] getDirection] eq "HORIZONTAL"} {
    set origins [$grid getGridY]
  } else {
    set origins [$grid getGridX]
  }
  set pitch [expr {[lindex $origins 1] - [lindex $origins 0]}]
  set first [lindex $origins 0]
  return [expr {$first + round(double($wanted - $first) / $pitch) * $pitch}]
}

# Draw a pin as a short stub of minimum width on its track
proc place_pin {name layer_name side position edge} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pins: no port $name"
  }
  foreach old [$bterm getBPins] {
    odb::dbBPin_destroy $old
  }
  set half [expr {[$layer getWidth] / 2}]
  set depth [expr {4 * [$layer getPitch]}]
  set center [track_position $layer_name $position]
  switch $side {
    west  { set box [list $edge [expr {$center - $half}] [expr {$edge + $depth}] [expr {$center + $half}]] }
    east  { set box [list [expr {$edge - $depth}] [expr {$center - $half}] $edge [expr {$center + $half}]] }
    north { set box [list [expr {$center - $half}] [expr {$edge - $depth}] [expr {$center + $half}] $edge] }
    south { set box [list [expr {$center - $half}] $edge [expr {$center + $half}] [expr {$edge + $depth}]] }
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer {*}$box
  $pin setPlacementStatus FIRM
}

# Move an M5 pin along its edge, one pitch at a time, until it clears the M5 strap pairs
# The straps stop short of the die edge, and a pin on the same track would face a strap end.
proc clear_of_straps {position step} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pitch [expr {round($::env(M5_STRAP_PITCH) * $dbu)}]
  set first [expr {round($::env(M5_STRAP_OFFSET) * $dbu)}]
  set low [expr {round((0.5 * $::env(M5_STRAP_WIDTH) + $::env(PIN_STRAP_CLEARANCE)) * $dbu)}]
  set high [expr {round((1.5 * $::env(M5_STRAP_WIDTH) + $::env(M5_STRAP_SPACING) + $::env(PIN_STRAP_CLEARANCE)) * $dbu)}]
  while {1} {
    set offset [expr {($position - $first) % $pitch}]
    if {$offset < $pitch - $low && $offset > $high} {
      return $position
    }
    incr position $step
  }
}

# Expand a bus into its bits, lowest first
proc bits {name count} {
  set names {}
  for {set bit 0} {$bit < $count} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Place the halo and scan pins on the west and east edges
# Each west pin faces the east pin of the neighbour that it meets, at the same offset,
# inside the band between the bank rows and above the notch.
set halo_pitch [expr {round($::env(HALO_PIN_PITCH) * $dbu)}]
set west_pins [concat [bits halo_w_in 14] [bits halo_w_out 14] [bits scan_in 8]]
set east_pins [concat [bits halo_e_out 14] [bits halo_e_in 14] [bits scan_out 8]]
set band_low [expr {max($notch_height, $bank_height)}]
set band_high [expr {$height - $bank_height}]
set span [expr {([llength $west_pins] - 1) * $halo_pitch}]
if {$span > $band_high - $band_low} {
  error "pins: [llength $west_pins] halo and scan pins at $::env(HALO_PIN_PITCH) um do not fit between the bank rows"
}
set position [expr {($band_low + $band_high - $span) / 2}]
foreach west $west_pins east $east_pins {
  place_pin $west M4 west $position 0
  place_pin $east M4 east $position $width
  incr position $halo_pitch
}

# Place the pixel input on the two inner edges of the notch, near the corner
# The pins start PIXEL_PIN_CORNER_CLEARANCE from the corner, where the wires of both edges turn into the
# band and global routing overflowed with the first pins one pitch from it.
set pixel_pitch [expr {round($::env(PIXEL_PIN_PITCH) * $dbu)}]
set corner_clearance [expr {round($::env(PIXEL_PIN_CORNER_CLEARANCE) * $dbu)}]
set top_edge_pins [concat pix_tvalid pix_tuser pix_tlast [bits pix_tdata 24]]
set side_edge_pins [lrange [bits pix_tdata 48] 24 end]
set position [expr {$notch_width - $corner_clearance}]
foreach name $top_edge_pins {
  set position [clear_of_straps $position [expr {-$pixel_pitch}]]
  place_pin $name M5 south $position $notch_height
  incr position [expr {-$pixel_pitch}]
}

# The side pins stay below the band between the bank rows, where the line buffers stand at the notch
set position [expr {min($notch_height - $corner_clearance, $bank_height - $pixel_pitch)}]
foreach name $side_edge_pins {
  place_pin $name M4 west $position $notch_width
  incr position [expr {-$pixel_pitch}]
}

# Place the core clock pin at the top of the channel between banks 4 and 5
# That is the point of the north edge nearest the far registers in the south-east, which the tree
# reaches about 90 um sooner than from the west end of the edge.
set north_pitch [expr {round($::env(NORTH_PIN_PITCH) * $dbu)}]
set bank_width [$bank_master getWidth]
set bank_channel [expr {int(ceil($::env(MACRO_CHANNEL_WIDTH) * $dbu / round(0.432 * $dbu))) * round(0.432 * $dbu)}]
set clock_position [expr {$width - 3 * $bank_width - round($::env(MACRO_PAIR_GAP) * $dbu) - 3 * $bank_channel / 2}]
place_pin clk M5 north [clear_of_straps $clock_position $north_pitch] $height

# Place the other north pins from west to east: APB, the APB clock and resets, events, counts
# The pins stay west of the north bank row, over the logic that they serve.
set groups [list \
  [concat psel penable pwrite [bits paddr 12] [bits pstrb 4] [bits pwdata 32] pready pslverr [bits prdata 32]] \
  [list presetn pclk rst_n scan_en] \
  [concat evt_tready evt_tvalid evt_tlast [bits evt_tdata 64]] \
  [concat cnt_tvalid cnt_tlast [bits cnt_tdata 32]]]
set count [llength [concat {*}$groups]]
set span [expr {($count + 3 * [llength $groups]) * $north_pitch}]
set north_end [expr {$width - 4 * [$bank_master getWidth] - 2 * round($::env(MACRO_CHANNEL_WIDTH) * $dbu) \
  - round($::env(MACRO_PAIR_GAP) * $dbu)}]
if {$span > $north_end} {
  error "pins: $count north pins at $::env(NORTH_PIN_PITCH) um do not fit west of the north bank row"
}
set position [expr {($north_end - $span) / 2}]
foreach group $groups {
  incr position [expr {2 * $north_pitch}]
  foreach name $group {
    set position [clear_of_straps $position $north_pitch]
    place_pin $name M5 north $position $height
    incr position $north_pitch
  }
}
if {$position > $north_end} {
  error "pins: the north pins run past the north bank row once they clear the straps"
}

# Check that every port has a pin
set missing {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0 && [$bterm getSigType] ni {POWER GROUND}} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "pins: no place for [join $missing {, }]"
}
puts "pins: placed [llength [$block getBTerms]] ports"
