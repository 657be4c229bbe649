# Supply pins and connections

# Keep the block supply pins on the M6 straps alone
# Straps of other layers that reach the die edge over a flush macro also become pins, which the chip
# would take for landing points.
set block [ord::get_db_block]
set dropped 0
foreach net_name {VDD VSS} {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set kept {}
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M6"} {
          lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
          incr dropped
        }
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      if {[llength $kept]} {
        set bpin [odb::dbBPin_create $bterm]
        foreach shape $kept {
          odb::dbBox_create $bpin {*}$shape
        }
        $bpin setPlacementStatus $status
      }
    }
  }
}
puts "supply: $dropped supply pin shapes off M6 dropped"

# Check that every supply pin of every cell and macro is on its net
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose]} {
  error "supply: [llength $loose] supply pins are not connected, such as [lindex $loose 0]"
}

# Check that each supply net forms one grid that reaches its block pins
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    error "supply: $net_name has no block pin"
  }
  check_power_grid -net $net_name -error_file $::env(REPORTS_DIR)/power_grid_$net_name.rpt
}
puts "supply: every supply pin reaches VDD or VSS"
