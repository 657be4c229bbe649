# Clock tree completion

source [file join [file dirname [info script]] clock_arrivals.tcl]
source $::env(LAYOUT_TOOL_TCL)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scenes {slow fast}
set leaf_master [$db findMaster $::env(CTS_LEAF_BUFFER)]

# Find the tree buffers of one clock
proc tree_buffers {clock} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^clkbuf_.*_${clock}\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Check that a register clock pin hangs on the tree with no clock gate between
proc on_free_tree {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return [expr {$net ne "NULL"}]
}

# Remove tree buffers whose loads have all moved away
proc remove_idle_buffers {nets} {
  foreach net $nets {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && $driver ne "NULL" && [string match clkbuf_* [$driver getName]]} {
      puts "clock tree: [$driver getName] has no loads left and is removed"
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }
}

# Join a buffer input to a tree net through feeders, one every spacing microns and extra ones for delay
# The feeders go along the horizontal leg first, then up or down to the buffer.
proc feed_from {name tree_net tree_x tree_y input x y spacing extra} {
  upvar block block dbu dbu
  foreach inst [$block getInsts] {
    if {[string match "${name}_feeder_*" [$inst getName]]} {
      set feed_net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $feed_net
    }
  }
  set horizontal [expr {$x - $tree_x}]
  set vertical [expr {$y - $tree_y}]
  set length [expr {abs($horizontal) + abs($vertical)}]
  set count [expr {$spacing > 0 ? max(1, int($length / ($spacing * $dbu))) + $extra : 0}]
  set master [[ord::get_db] findMaster $::env(CTS_FEEDER_BUFFER)]
  set net $tree_net
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$length * $index / $count}]
    if {$along <= abs($horizontal)} {
      set feeder_x [expr {$tree_x + ($horizontal < 0 ? -$along : $along)}]
      set feeder_y $tree_y
    } else {
      set rest [expr {$along - abs($horizontal)}]
      set feeder_x $x
      set feeder_y [expr {$tree_y + ($vertical < 0 ? -$rest : $rest)}]
    }
    set feeder [odb::dbInst_create $block $master "${name}_feeder_$index"]
    $feeder setLocation [expr {round($feeder_x)}] [expr {round($feeder_y)}]
    $feeder setPlacementStatus PLACED
    [$feeder findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_feed_$index"]
    $net setSigType CLOCK
    [$feeder findITerm Y] connect $net
  }
  $input disconnect
  $input connect $net
}

# Hang clock pins on the tree through a buffer of their own
# The buffer input moves over the tree nets within reach, and stays on the one that brings the pins
# closest to the target arrival at every scene. With a spacing, a chain of feeders repeats the wire
# from the tree net, and the first of them keeps the tree net's own load small.
proc hang_on_tree {name iterms clock targets reach {spacing 0} {measured_pins {}}} {
  upvar block block leaf_master leaf_master dbu dbu scenes scenes

  # Place the buffer at the centre of its load pins
  set xs {}
  set ys {}
  set old_nets {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$iterm getNet] ne "NULL"} {
      lappend old_nets [$iterm getNet]
      $iterm disconnect
    }
  }
  remove_idle_buffers [lsort -unique $old_nets]
  set x [expr {round([mean_of $xs])}]
  set y [expr {round([mean_of $ys])}]
  set buffer [odb::dbInst_create $block $leaf_master "${name}_buffer"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  set loads [lmap iterm $iterms {timing_pin $iterm}]
  if {[llength $measured_pins]} {
    set loads $measured_pins
  }
  set state [list $name $x $y $loads [$buffer findITerm A]]
  tune_feed $state $clock $targets $reach $spacing
  return $state
}

# Hang an SRAM clock pin on the tree through its clock gate and a buffer of its own
# The gate stands by the pin, the buffer drives the pin from the gate's output, and the feeders from
# the tree reach the gate's clock pin. The lead is measured at the SRAM pin, through both.
proc hang_through_gate {name gate iterm clock targets reach spacing} {
  upvar block block leaf_master leaf_master dbu dbu scenes scenes
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gated_net [$iterm getNet]
  $iterm disconnect
  set buffer [odb::dbInst_create $block $leaf_master "${name}_buffer"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $gated_net
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  # Legalize the gate and the buffer before the feed is tuned
  # Both start on the pin, inside the macro, and the rows beside it can take them several microns
  # away, which first builds showed as up to 26 ps of lead lost between the tuning and a trial route.
  detailed_placement
  estimate_parasitics -placement
  set state [list $name $x $y [list [timing_pin $iterm]] [$gate findITerm CLK]]
  tune_feed $state $clock $targets $reach $spacing
  return $state
}

# Try the buffer input on the tree nets and keep the best
proc tune_feed {state clock targets reach spacing} {
  upvar block block dbu dbu scenes scenes
  lassign $state name x y loads input

  # Rank the tree nets within reach by the arrival at their driver
  set candidates {}
  foreach driver [tree_buffers $clock] {
    set box [$driver getBBox]
    if {abs([$box xMin] - $x) + abs([$box yMin] - $y) > $reach * $dbu} {
      continue
    }
    set output [[$driver findITerm Y] getNet]
    set arrival [clock_arrival [timing_pin [$driver findITerm Y]] slow]
    foreach extra [expr {$spacing > 0 ? {0 1 2} : {0}}] {
      lappend candidates [list $output $arrival [$box xMin] [$box yMin] $extra]
    }
  }
  if {![llength $candidates]} {
    error "clock tree: no tree buffer within $reach um of $name"
  }

  # Try the nets in order of the predicted arrival, which is refitted to each measurement as the
  # driver's arrival plus a delay that grows with the distance to the loads
  set tried {}
  set trials {}
  set best {}
  set delay 0.0
  set per_micron 0.25
  set stage_delay 12.0
  for {set round 0} {$round < $::env(CTS_HANG_TRIALS)} {incr round} {
    set ranked [lsort -real -index 1 [lmap candidate $candidates {
      lassign $candidate output arrival driver_x driver_y extra
      set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
      set predicted [expr {$arrival + $delay + $per_micron * $distance + $extra * $stage_delay}]
      list $candidate [expr {abs($predicted - [dict get $targets slow])}] $distance
    }]]
    set pick {}
    foreach entry $ranked {
      if {"[lindex $entry 0 0] [lindex $entry 0 4]" ni $tried} {
        lassign $entry pick predicted distance
        break
      }
    }
    if {![llength $pick]} {
      break
    }
    lassign $pick output arrival driver_x driver_y extra
    lappend tried "$output $extra"
    feed_from $name $output $driver_x $driver_y $input $x $y $spacing $extra
    estimate_parasitics -placement
    set error 0.0
    set measured {}
    dict for {scene target} $targets {
      set mean [mean_of [lmap pin $loads {clock_arrival $pin $scene}]]
      dict set measured $scene $mean
      set error [expr {max($error, abs($mean - $target))}]
    }
    if {![llength $best] || $error < [lindex $best 1]} {
      set best [list $pick $error $measured]
    }

    # Refit the delay model to every trial so far
    lappend trials [list $distance [expr {[dict get $measured slow] - $arrival - $extra * $stage_delay}]]
    set distances [lmap trial $trials {lindex $trial 0}]
    set delays [lmap trial $trials {lindex $trial 1}]
    set mean_distance [mean_of $distances]
    set spread 0.0
    set covariance 0.0
    foreach trial $trials {
      lassign $trial trial_distance trial_delay
      set spread [expr {$spread + ($trial_distance - $mean_distance) ** 2}]
      set covariance [expr {$covariance + ($trial_distance - $mean_distance) * ($trial_delay - [mean_of $delays])}]
    }
    if {$spread > 100.0} {
      set per_micron [expr {min(1.0, max(0.0, $covariance / $spread))}]
    }
    set delay [expr {[mean_of $delays] - $per_micron * $mean_distance}]
  }
  lassign $best pick error measured
  lassign $pick output arrival driver_x driver_y extra
  feed_from $name $output $driver_x $driver_y $input $x $y $spacing $extra
  set report [lmap scene [dict keys $targets] {
    format "%s %.1f ps for %.1f" $scene [dict get $measured $scene] [dict get $targets $scene]
  }]
  puts "clock tree: $name on [$output getName] with $extra extra feeders, [join $report {, }]"
}

estimate_parasitics -placement
set ::clock_tree_built 1

# Find the mean register arrival of each clock at each scene
set mean_arrival {}
foreach clock {clk pclk} {
  set pins [register_clock_pins $clock]
  foreach scene $scenes {
    dict set mean_arrival $clock $scene [mean_of [lmap pin $pins {clock_arrival $pin $scene}]]
  }
}

# Hang the registers of each halo edge on one leaf at the mean arrival
# Abutted copies then meet at the same clock arrival on both sides of the boundary. Registers behind a
# clock gate keep their place. The port registers stand at the edge, where the tree may have no
# buffer left once they move to their own leaf, so the leaf is fed through feeders like an SRAM.
set reach $::env(CTS_HANG_REACH)
foreach {edge inputs outputs} {west halo_w_in halo_w_out east halo_e_in halo_e_out} {
  set ends [concat [get_fanout -from [get_ports "${inputs}*"] -endpoints_only] \
    [get_fanin -to [get_ports "${outputs}*"] -startpoints_only]]
  set registers [lsort -unique [lmap pin [register_pins $ends] {sta::sta_to_db_inst [get_cells -of_objects $pin]}]]
  set iterms {}
  set gated 0
  foreach inst $registers {
    set iterm [$inst findITerm CLK]
    if {[on_free_tree $iterm]} {
      lappend iterms $iterm
    } else {
      incr gated
    }
  }
  puts "clock tree: $edge edge has [llength $iterms] port registers on the free tree and $gated behind clock gates"
  hang_on_tree "${edge}_port" $iterms clk [dict get $mean_arrival clk] $reach $::env(CTS_FEEDER_SPACING)
}

# Give the registers that feed each group of SRAMs leaves of their own
# The banks share their address and write-data registers, and each line buffer has its own. Leaves of
# the general tree spread these registers by 25 to 30 ps, wider than the SRAM lead window, so they get
# clusters of at most CTS_SRAM_LEAF_SIZE flops by location, each with a leaf buffer at its centre that
# is tuned to the mean register arrival. One driver for all the leaves of a group left them 30 ps apart
# after routing, by the wires from the driver. A clock gate above some of them gets a buffer of its
# own, tuned so that the group's registers behind it arrive at the mean.
proc split_by_location {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms {[$iterm getBBox] xMin}]
  set ys [lmap iterm $iterms {[$iterm getBBox] yMin}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lmap iterm $iterms x $xs y $ys {list [expr {$axis ? $y : $x}] $iterm}]
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set clusters [expr {([llength $iterms] + $size - 1) / $size}]
  set half [expr {($clusters / 2) * [llength $iterms] / $clusters}]
  concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size] [split_by_location [lrange $sorted $half end] $size]
}

set sram_groups {}
foreach sram [get_cells -filter "ref_name =~ fakeram*" *] {
  set registers [lsort [lmap pin [sram_input_registers $sram] {get_full_name $pin}]]
  dict lappend sram_groups $registers [get_full_name $sram]
}
# Find the clock gate above a register, through tree buffers
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

# A register that feeds SRAMs of two groups stays with the first
set group_index 0
set hung_gates {}
set grouped {}
dict for {registers srams} $sram_groups {
  set iterms {}
  set gates {}
  foreach name $registers {
    if {[dict exists $grouped $name]} {
      continue
    }
    dict set grouped $name 1
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {[on_free_tree $iterm]} {
      lappend iterms $iterm
    } else {
      set gate [clock_gate_of $iterm]
      if {$gate eq "NULL"} {
        error "clock tree: [$iterm getName] is neither on the free tree nor behind a clock gate"
      }
      dict lappend gates [$gate getName] [timing_pin $iterm]
    }
  }

  # Hang each clock gate of the group at the mean arrival, judged at the group's registers behind it
  dict for {gate_name pins} $gates {
    if {$gate_name in $hung_gates} {
      continue
    }
    lappend hung_gates $gate_name
    set gate [$block findInst $gate_name]
    set name "sram_group_${group_index}_gate_[llength $hung_gates]"
    hang_on_tree $name [list [$gate findITerm CLK]] clk [dict get $mean_arrival clk] $reach $::env(CTS_FEEDER_SPACING) $pins
  }
  puts "clock tree: SRAM group $group_index ([llength $srams] SRAMs) has [llength $iterms] input registers on the free tree and [dict size $gates] clock gates"
  if {![llength $iterms]} {
    incr group_index
    continue
  }
  set leaf_index 0
  foreach cluster [split_by_location $iterms $::env(CTS_SRAM_LEAF_SIZE)] {
    hang_on_tree "sram_group_${group_index}_leaf_$leaf_index" $cluster clk [dict get $mean_arrival clk] $reach $::env(CTS_FEEDER_SPACING)
    incr leaf_index
  }
  puts "clock tree: SRAM group $group_index has its [llength $iterms] free registers on $leaf_index leaves of its own"
  incr group_index
}
estimate_parasitics -placement

# Hang each SRAM clock pin on the register tree ahead of the registers that feed it
# The SRAMs need 50 ps of hold and have setup to spare, so the pin leads its input registers by
# CTS_SRAM_LEAD, inside the skew window. The lead is tuned at the slow corner, where the timing
# targets stand, because a lead made of buffer delay shrinks to about 0.57 of it at the fast corner
# and no single lead stays inside 20 to 40 ps at both.
set lead $::env(CTS_SRAM_LEAD)
set sram_hangs {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name gate_name
  set inst [$block findInst $inst_name]
  set gate [$block findInst $gate_name]
  if {$inst eq "NULL" || $gate eq "NULL"} {
    error "clock tree: no SRAM $inst_name or clock gate $gate_name"
  }
  set clock_pin [$inst findITerm clk]
  set sram [timing_instance $inst]
  set drivers [sram_input_registers $sram]
  set targets [dict create slow [expr {[mean_of [lmap pin $drivers {clock_arrival $pin slow}]] - $lead}]]
  set name [string map {\\ "" [ _ ] "" . _} $inst_name]
  set state [hang_through_gate $name $gate $clock_pin clk $targets $::env(CTS_SRAM_REACH) $::env(CTS_FEEDER_SPACING)]
  dict set sram_hangs $name [list $state $drivers $targets]
}
detailed_placement

# Tune each SRAM again by the lead error that a trial global route shows
# Placement estimates price the register leaves and the feeder chains alike, but the routed leaves come
# out slower, which widens the leads by up to 15 ps.
source [file join [file dirname [info script]] route_layers.tcl]
global_route -allow_congestion
estimate_parasitics -global_routing
set errors {}
dict for {name entry} $sram_hangs {
  lassign $entry state drivers targets
  set clock_pin [lindex $state 3 0]
  foreach scene [dict keys $targets] {
    set routed_lead [expr {[mean_of [lmap pin $drivers {clock_arrival $pin $scene}]] - [clock_arrival $clock_pin $scene]}]
    dict set errors $name $scene [expr {$routed_lead - $lead}]
  }
}
estimate_parasitics -placement
dict for {name entry} $sram_hangs {
  lassign $entry state drivers targets
  set corrected {}
  foreach scene [dict keys $targets] {
    dict set corrected $scene [expr {[dict get $targets $scene] + [dict get $errors $name $scene]}]
  }
  tune_feed $state clk $corrected $::env(CTS_SRAM_REACH) $::env(CTS_FEEDER_SPACING)
}

# Legalize the new buffers
detailed_placement
estimate_parasitics -placement

# Order the scan chains leaf by leaf
source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement

# Time the ports against the built tree
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
report_clock_arrivals "clock tree"
report_sram_leads "clock tree"
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold on the built tree
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_clock_arrivals "clock tree repaired"
report_sram_leads "clock tree repaired"
report_hold_buffers "clock tree repaired"
