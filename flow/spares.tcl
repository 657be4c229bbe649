# Spare cells

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Group contents from the settings: master and count
proc group_masters {setting} {
  set masters {}
  foreach {name count} $setting {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no master $name"
    }
    lappend masters $master $count
  }
  return $masters
}

set logic_masters [group_masters $::env(SPARE_GROUP_CELLS)]
set flop_master [$db findMaster $::env(SPARE_FLOP)]
set tie_low_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie_high_master [$db findMaster TIEHIx1_ASAP7_75t_L]
set groups $::env(SPARE_GROUPS)
set group_flops $::env(SPARE_GROUP_FLOPS)
set pclk_flops $::env(SPARE_PCLK_FLOPS)
set reach [expr {$::env(SPARE_REACH) * $dbu}]
set bin [expr {round($::env(SPARE_BIN) * $dbu)}]

# Bin the placed logic by area
# Registers, gates and buffers count alike, so that groups follow the logic's density.
set core [$block getCoreArea]
set weights [dict create]
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set key [list [expr {$x / $bin}] [expr {$y / $bin}]]
  dict incr weights $key [expr {[$master getWidth] * [$master getHeight] / $site_width / $row_height}]
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    lappend registers [list $x $y]
  }
}
set points {}
dict for {key weight} $weights {
  lassign $key column row
  lappend points [list [expr {($column + 0.5) * $bin}] [expr {($row + 0.5) * $bin}] $weight]
}
puts "spares: [llength $points] bins of logic, [llength $registers] registers"

# Start the centres on the heaviest bins, at least two reaches apart where possible
set centres {}
foreach point [lsort -real -decreasing -index 2 $points] {
  lassign $point x y
  set near 0
  foreach centre $centres {
    if {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y) < 2 * $reach} {
      set near 1
      break
    }
  }
  if {!$near} {
    lappend centres [list $x $y]
  }
  if {[llength $centres] == $groups} {
    break
  }
}
foreach point [lsort -real -decreasing -index 2 $points] {
  if {[llength $centres] == $groups} {
    break
  }
  if {[lsearch -exact $centres [lrange $point 0 1]] < 0} {
    lappend centres [lrange $point 0 1]
  }
}

# Move the centres to the weighted mean of their bins
proc nearest {centres x y} {
  set best 0
  set best_distance inf
  set index 0
  foreach centre $centres {
    set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

for {set round 0} {$round < 30} {incr round} {
  set sums [lrepeat [llength $centres] {0.0 0.0 0.0}]
  foreach point $points {
    lassign $point x y weight
    set index [lindex [nearest $centres $x $y] 0]
    lassign [lindex $sums $index] sum_x sum_y sum_weight
    lset sums $index [list [expr {$sum_x + $weight * $x}] [expr {$sum_y + $weight * $y}] [expr {$sum_weight + $weight}]]
  }
  set moved 0.0
  set index 0
  foreach sum $sums {
    lassign $sum sum_x sum_y sum_weight
    if {$sum_weight > 0} {
      set new [list [expr {$sum_x / $sum_weight}] [expr {$sum_y / $sum_weight}]]
      set moved [expr {max($moved, abs([lindex $new 0] - [lindex $centres $index 0]) + abs([lindex $new 1] - [lindex $centres $index 1]))}]
      lset centres $index $new
    }
    incr index
  }
  if {$moved < $site_width} {
    break
  }
}

# Anchor each group on the nearest placed cell, so that no group lands in a channel or on a macro
# Global placement leaves cells over the macros' halos and the channels' soft blockages, which
# detailed placement then moves out; a group anchored there moved up to 12 um (run 029), so a cell
# inside a macro or a placement blockage is not taken as an anchor.
set keep_out {}
foreach blockage [$block getBlockages] {
  lappend keep_out [$blockage getBBox]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend keep_out [$inst getBBox]
  }
}
proc kept_out {x y} {
  foreach box $::keep_out {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc anchor {x y} {
  set best ""
  set best_distance inf
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    if {[kept_out [$box xMin] [$box yMin]]} {
      continue
    }
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$distance < $best_distance} {
      set best [list [$box xMin] [$box yMin]]
      set best_distance $distance
    }
  }
  return $best
}

# Add groups at the registers farthest from any group until every register is within reach
# A register that global placement left over a macro or a blockage, with no cell to anchor on within
# reach, is left out: detailed placement moves it to a row, and the floorplan check measures the reach
# of every register there.
set anchors [lmap centre $centres {anchor {*}$centre}]
set left_out {}
while 1 {
  set farthest ""
  set farthest_distance 0
  foreach register $registers {
    set distance [lindex [nearest $anchors {*}$register] 1]
    if {$distance > $farthest_distance && $register ni $left_out} {
      set farthest $register
      set farthest_distance $distance
    }
  }
  if {$farthest_distance <= $reach} {
    break
  }
  set new_anchor [anchor {*}$farthest]
  if {[kept_out {*}$farthest] && [lindex [nearest [list $new_anchor] {*}$farthest] 1] > $reach} {
    lappend left_out $farthest
    continue
  }
  lappend anchors $new_anchor
}
if {[llength $left_out]} {
  puts "spares: [llength $left_out] registers over a macro or blockage left to detailed placement"
}
puts [format "spares: %d clk groups (%d set, %d added for reach), farthest register %.1f um from a group" \
  [llength $anchors] $groups [expr {[llength $anchors] - $groups}] [expr {$farthest_distance / $dbu}]]

# The pclk group sits at the middle of the APB register file's flops
set pclk_net [$block findNet pclk]
set clk_net [$block findNet clk]
set scan_enable [$block findNet scan_en]
set sum_x 0.0
set sum_y 0.0
set count 0
foreach iterm [$pclk_net getITerms] {
  set inst [$iterm getInst]
  if {[string match u_apb_regfile.* [$inst getName]]} {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + [$box xMin]}]
    set sum_y [expr {$sum_y + [$box yMin]}]
    incr count
  }
}
if {$count == 0} {
  error "spares: no APB register on pclk"
}
set pclk_anchor [anchor [expr {$sum_x / $count}] [expr {$sum_y / $count}]]

# Build one group at an anchor, four rows high
# Every input is tied low and every gate is dont_touch, so that repair and resizing leave it alone.
# The flops stay free for the clock tree builder, with D tied and SI left for the stitcher.
proc build_group {name anchor masters flops clock} {
  global block flop_master tie_low_master tie_high_master row_height scan_enable
  lassign $anchor x0 y0
  set tie_net [odb::dbNet_create $block "${name}_tie_low"]
  set cells {}
  lappend cells [list $tie_low_master "${name}_tie_low_cell" tie]
  lappend cells [list $tie_high_master "${name}_tie_high" spare]
  foreach {master count} $masters {
    set short [regsub {_ASAP7_75t_.*$} [$master getName] ""]
    for {set i 0} {$i < $count} {incr i} {
      lappend cells [list $master "${name}_${short}_$i" spare]
    }
  }
  for {set i 0} {$i < $flops} {incr i} {
    lappend cells [list $flop_master "${name}_flop_$i" flop]
  }

  set x $x0
  set row 0
  set built 0
  foreach cell $cells {
    lassign $cell master inst_name kind
    set inst [odb::dbInst_create $block $master $inst_name]
    $inst setLocation $x [expr {$y0 + $row * $row_height}]
    $inst setPlacementStatus PLACED
    set row [expr {($row + 1) % 4}]
    if {$row == 0} {
      set x [expr {$x + round(0.6 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$kind eq "tie"} {
        $iterm connect $tie_net
      } elseif {$kind eq "flop"} {
        switch -- $pin {
          CLK {$iterm connect $clock}
          SE {$iterm connect $scan_enable}
          D {$iterm connect $tie_net}
        }
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
    incr built
  }
  $tie_net setDoNotTouch 1
  return $built
}

set built 0
set index 0
foreach group_anchor $anchors {
  incr built [build_group [format "spare_%02d" $index] $group_anchor $logic_masters $group_flops $clk_net]
  incr index
}
incr built [build_group spare_pclk $pclk_anchor {} $pclk_flops $pclk_net]

# Report the area against the logic's
set spare_area 0.0
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  } else {
    set logic_area [expr {$logic_area + $area}]
  }
}
puts [format "spares: %d cells in %d groups, %.1f um2, %.2f%% of the %.0f um2 of logic cells" \
  $built [expr {[llength $anchors] + 1}] $spare_area [expr {100.0 * $spare_area / $logic_area}] $logic_area]

write_db $::env(SPARES_ODB)
