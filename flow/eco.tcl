# Timing ECO on the routed block

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] clock_arrivals.tcl]
source $::env(LAYOUT_TOOL_TCL)
load_design 5_route.odb 5_route.sdc

# Time the ports against the routed tree
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# Repair hold into the SRAMs with room of their own
# Sign-off read the hold at a bank's data pins 7 ps or more under this extraction's figure (run 027).
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"]
set_clock_uncertainty -hold $::env(ECO_SRAM_HOLD_UNCERTAINTY) $sram_clock_pins

# Report the worst setup and hold slack over both corners, and the broken limits
proc report_corners {stage} {
  with_output_to_variable setup {report_worst_slack -max -digits 1}
  with_output_to_variable hold {report_worst_slack -min -digits 1}
  if {![regexp {worst slack max (-?[0-9.]+)} $setup -> setup] || ![regexp {worst slack min (-?[0-9.]+)} $hold -> hold]} {
    error "eco: no worst slack in the timing report"
  }
  puts "eco: $stage setup $setup ps, hold $hold ps"
  report_check_types -max_slew -max_capacitance -violators -max_count 20
}

# Take the fillers out so that repair has room
remove_fillers
set hold_margin $::env(ECO_HOLD_MARGIN)
set rules $::env(RCX_RULES)
extract_routed $rules
report_corners "routed"

# Find the registers that a clock net reaches, through buffers and clock gates
proc clocked_registers {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match SDF* [$master getName]]} {
        lappend pins [timing_pin $iterm]
      } elseif {[regexp {^(BUF|ICG)} [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]] getNet]
      }
    }
  }
  return $pins
}

# Size each leaf of the SRAM input registers for the mean arrival of its group on the routed tree
# The leaves were tuned on placement estimates, and after routing the banks' registers still spread by
# about 24 ps. The registers behind a tuned clock gate count with their gate's buffer. A size that
# leaves a clock edge slower than ECO_LEAF_SLEW at a register is not taken, because small buffers on
# 24 registers broke the clock slew limit of 60 ps. The nets of the leaves that changed are returned.
proc size_leaves {sizes adjust_feeders} {
  set changed {}
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(sram_group_\d+)_.*_buffer$} [$inst getName] -> group]} {
      dict lappend leaves $group [list $inst [clocked_registers [[$inst findITerm Y] getNet]]]
    }
  }
  dict for {group members} $leaves {
    set all_pins [concat {*}[lmap member $members {lindex $member 1}]]
    set target [mean_of [lmap pin $all_pins {clock_arrival $pin slow}]]
    set errors {}
    foreach member $members {
      lassign $member driver pins
      set old_master [$driver getMaster]
      set best {}
      foreach master [concat [list $old_master] $sizes] {
        $driver swapMaster $master
        set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max_rise}]]
        if {$master ne $old_master && $slew > $::env(ECO_LEAF_SLEW)} {
          continue
        }
        set error [expr {abs([mean_of [lmap pin $pins {clock_arrival $pin slow}]] - $target)}]
        if {![llength $best] || $error < [lindex $best 1] - 0.5} {
          set best [list $master $error]
        }
      }
      $driver swapMaster [lindex $best 0]
      if {[lindex $best 0] ne $old_master} {
        lappend changed [[$driver findITerm A] getNet] [[$driver findITerm Y] getNet]
      }
      lappend errors [lindex $best 1]

      # Give a leaf that no size brings near its group one feeder more or less
      # Placement moves a leaf's registers after the tree is tuned, and a leaf of the line buffers came
      # 12 ps early after routing, which no size within the slew limit could mend.
      if {$adjust_feeders && [lindex $best 1] > $::env(ECO_LEAF_FEEDER_ERROR)} {
        set offset [expr {[mean_of [lmap pin $pins {clock_arrival $pin slow}]] - $target}]
        lappend changed {*}[adjust_feeder $driver [expr {$offset < 0}]]
        puts [format "eco: %s %.1f ps off its group, one feeder %s" [$driver getName] $offset [expr {$offset < 0 ? "added" : "taken out"}]]
      }
    }
    puts [format "eco: %s leaves within %.1f ps of their mean arrival %.1f ps" $group [tcl::mathfunc::max {*}$errors] $target]
  }
  return $changed
}

# Add a feeder in front of a leaf buffer, or take out the feeder that drives it
proc adjust_feeder {driver add} {
  set block [ord::get_db_block]
  set input [$driver findITerm A]
  set net [$input getNet]
  set feeder NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set feeder [$iterm getInst]
    }
  }
  if {$add} {
    set name "[regsub {_buffer$} [$driver getName] {}]_feeder_eco"
    set feeder [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_FEEDER_BUFFER)] $name]
    set box [$driver getBBox]
    $feeder setLocation [$box xMin] [$box yMin]
    $feeder setPlacementStatus PLACED
    set feed_net [odb::dbNet_create $block "${name}_net"]
    $feed_net setSigType CLOCK
    $input disconnect
    [$feeder findITerm A] connect $net
    [$feeder findITerm Y] connect $feed_net
    $input connect $feed_net
    return [list $net $feed_net]
  }
  if {$feeder eq "NULL" || ![string match *_feeder_* [$feeder getName]]} {
    return {}
  }
  set feed_net [[$feeder findITerm A] getNet]
  $input disconnect
  $input connect $feed_net
  odb::dbInst_destroy $feeder
  return [list $feed_net $net]
}

# Size each SRAM's clock buffer for the lead on the routed tree
# The tree aimed the lead from placement estimates and one trial global route, and the routed mean
# misses it by up to 15 ps. Each size is judged by the range of leads over the SRAM's input registers:
# the size whose range keeps the widest margin inside the window is taken, so that the first and the
# last register fall inside alike, also where the range is nearly as wide as the window. A size of the
# SRAM's own buffer moves its clock by a few picoseconds, and the LVT and SLVT sizes interleave; where
# no size brings an SRAM that comes late inside, the last feeder of its chain is taken out, which the
# next pass sizes on the wires as routed then.
proc lead_range {sram_clock arrivals} {
  set leads [lmap arrival $arrivals {expr {$arrival - $sram_clock}}]
  return [list [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc size_srams {sizes window remove_feeders} {
  lassign $window low high
  set block [ord::get_db_block]
  set changed {}
  foreach sram [get_cells -filter "ref_name =~ fakeram*" *] {
    set clock_pin [get_pins -of_objects $sram -filter "name == clk"]
    set arrivals [lmap pin [sram_input_registers $sram] {clock_arrival $pin slow}]
    set clock_net [[sta::sta_to_db_pin $clock_pin] getNet]
    set driver [net_driver $clock_net]
    if {$driver eq "NULL" || ![string match *_buffer [$driver getName]]} {
      error "eco: [get_full_name $sram] has no clock buffer of its own"
    }
    set old_master [$driver getMaster]
    set before [lead_range [clock_arrival $clock_pin slow] $arrivals]
    set best [list $old_master [expr {min([lindex $before 0] - $low, $high - [lindex $before 1])}] $before]
    foreach master $sizes {
      $driver swapMaster $master
      set range [lead_range [clock_arrival $clock_pin slow] $arrivals]
      set margin [expr {min([lindex $range 0] - $low, $high - [lindex $range 1])}]
      if {$margin > [lindex $best 1] + 0.5} {
        set best [list $master $margin $range]
      }
    }
    $driver swapMaster [lindex $best 0]
    set action "with [[lindex $best 0] getName]"

    # Find the SRAM's clock gate ahead of the buffer, and the feeder ahead of the gate
    set gated_net [[$driver findITerm A] getNet]
    set gate [net_driver $gated_net]
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "eco: [get_full_name $sram] clock buffer is not driven by the SRAM's clock gate"
    }
    set feed_pin [$gate findITerm CLK]
    set input_net [$feed_pin getNet]
    set feeder [net_driver $input_net]

    # Take out the last feeder where the SRAM still comes late: the middle of its registers' leads more
    # than 3.5 ps under the middle of the window, as release 1.3 took it out 3 ps under a 27 ps aim
    set middle [expr {([lindex $best 2 0] + [lindex $best 2 1]) / 2.0}]
    if {$remove_feeders && $middle < ($low + $high) / 2.0 - 3.5 && $feeder ne "NULL" &&
        [string match *_feeder_* [$feeder getName]]} {
      set feed_net [[$feeder findITerm A] getNet]
      $feed_pin disconnect
      $feed_pin connect $feed_net
      set action "$action, feeder [$feeder getName] taken out"
      odb::dbInst_destroy $feeder
      odb::dbNet_destroy $input_net
      lappend changed $feed_net $clock_net
    } elseif {[lindex $best 0] ne $old_master} {
      lappend changed $gated_net $clock_net
    }
    puts [format "eco: %s lead %.1f to %.1f ps, %.1f to %.1f ps %s, margin %.1f ps" [get_full_name $sram] \
      {*}$before {*}[lindex $best 2] $action [lindex $best 1]]
  }
  return $changed
}

# Take the wires off nets whose pins changed or moved, for the next routing
proc clear_wires {nets} {
  if {![llength $nets]} {
    return
  }
  detailed_placement
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
}

# Size the leaves and SRAM buffers, and route the nets that changed
# A repair round that finds nothing to mend routes nothing, so the sizes are routed here and not
# left to the repair that follows.
proc size_and_route {sizes window remove_feeders route_args} {
  global_route -start_incremental
  set changed [concat [size_leaves $sizes $remove_feeders] [size_srams [concat $sizes $::sram_lvt_sizes] $window $remove_feeders]]
  clear_wires $changed
  global_route -end_incremental
  if {[llength $changed]} {
    detailed_route {*}$route_args
  }
  return [llength $changed]
}

set sizes [lmap size $::env(ECO_SRAM_BUFFERS) {[ord::get_db] findMaster $size}]
set window $::env(ECO_SRAM_LEAD_WINDOW)
set ::sram_lvt_sizes [lmap size $::env(ECO_SRAM_LVT_BUFFERS) {[ord::get_db] findMaster $size}]
set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0]
size_and_route $sizes $window 1 $route_args

# Repair hold to the margin, then setup and the limits, on extracted wires
# Each round routes its changes and extracts again, and a round that loses is undone.
repair_routed $hold_margin $rules $route_args

# Size the leaves and SRAM buffers again on the wires as routed now, and repair once more
# A new size is judged on the old wires, and the new route of its net can move an SRAM's lead by 3 ps
# (trial layouts of release 1.5), so the sizing repeats on the new wires until no size changes.
for {set pass 0} {$pass < $::env(ECO_SIZE_PASSES)} {incr pass} {
  extract_routed $rules
  if {![size_and_route $sizes $window 0 $route_args]} {
    puts "eco: sizes settled after [expr {$pass + 1}] passes on the repaired wires"
    break
  }
  repair_routed $hold_margin $rules $route_args
}
extract_routed $rules
report_corners "repaired"
report_hold_buffers "eco"

# Fill the rows again and connect the new cells to the grid
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_4_eco.odb
