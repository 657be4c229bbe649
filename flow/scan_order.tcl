# Scan chain order on the clock tree

# Sourced by the clock tree step once the tree stands, ahead of timing repair. Each chain keeps the
# flops that the stitch gave it and is ordered again leaf by leaf. A shift from one flop to the next
# on the same leaf needs no hold buffer. A step to another leaf needs one when the two clock paths part
# three or more stages above the flops, because the derates then apply to each side's own path, so
# the next leaf is preferably one that shares all but the last stage or two with the current one.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set order_skew $::env(SCAN_ORDER_SKEW)
set late_penalty [expr {$::env(SCAN_ORDER_PENALTY) * $dbu}]
set fork_penalty [expr {$::env(SCAN_ORDER_FORK_PENALTY) * $dbu}]

# List the clock cells from a leaf net up to the clock port, nearest first
proc clock_cells {net} {
  set cells {}
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    lappend cells [$driver getName]
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set net [$input getNet]
  }
  return $cells
}

# Count the stages that a step from one leaf to another does not share
proc unshared_stages {from to} {
  set common 0
  while {$common < [llength $from] && $common < [llength $to] && [lindex $from end-$common] eq [lindex $to end-$common]} {
    incr common
  }
  expr {max([llength $from], [llength $to]) - $common}
}

# Find the flop or port buffer that a scan net leads to, through repair buffers
proc scan_successor {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        return $inst
      }
      if {[string match scan_out_buffer_* [$inst getName]]} {
        return $inst
      }
      if {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return NULL
}

# Read each chain from its scan_in buffer to its scan_out buffer
set chains {}
for {set chain 0} {[set in_buffer [$block findInst "scan_in_buffer_$chain"]] ne "NULL"} {incr chain} {
  set flops {}
  set inst [scan_successor [[$in_buffer findITerm Y] getNet]]
  while {$inst ne "NULL" && ![string match scan_out_buffer_* [$inst getName]]} {
    lappend flops $inst
    if {[llength $flops] > 100000} {
      error "scan order: chain $chain does not end"
    }
    set inst [scan_successor [[$inst findITerm QN] getNet]]
  }
  if {$inst ne [$block findInst "scan_out_buffer_$chain"]} {
    error "scan order: chain $chain does not reach scan_out_buffer_$chain"
  }
  lappend chains $flops
}
if {![llength $chains]} {
  error "scan order: no scan_in buffer found"
}

# Keep each synchronizer's two flops together, first stage ahead
proc unit_of {inst} {
  regexp {^(.*_sync)\.(stage|q|rst_sync_n)$} [string map {\\ {}} [$inst getName]] -> prefix stage
  if {[info exists stage]} {
    return [list $prefix $stage]
  }
  return {}
}

# Group each chain's flops by their clock net, the leaf, and time one flop of each leaf
set chain_units {}
set leaf_arrival {}
set leaf_path {}
set leaf_count 0
foreach flops $chains {
  set units {}
  set sync_first {}
  set sync_second {}
  foreach inst $flops {
    set sync [unit_of $inst]
    if {[llength $sync]} {
      lassign $sync prefix stage
      if {$stage eq "stage"} {
        dict set sync_first $prefix $inst
      } else {
        dict set sync_second $prefix $inst
      }
      continue
    }
    lappend units [list $inst]
  }
  dict for {prefix first} $sync_first {
    if {![dict exists $sync_second $prefix]} {
      error "scan order: synchronizer $prefix has its stages on different chains"
    }
    lappend units [list $first [dict get $sync_second $prefix]]
  }
  if {[dict size $sync_second] != [dict size $sync_first]} {
    error "scan order: a synchronizer's second stage has no first stage on its chain"
  }
  set leaves {}
  foreach unit $units {
    set first [lindex $unit 0]
    set leaf [[$first findITerm CLK] getNet]
    if {$leaf eq "NULL"} {
      error "scan order: [$first getName] has no clock"
    }
    set leaf_name [$leaf getName]
    if {![dict exists $leaf_arrival $leaf_name]} {
      dict set leaf_arrival $leaf_name [clock_arrival [timing_pin [$first findITerm CLK]] fast]
      dict set leaf_path $leaf_name [clock_cells $leaf]
      incr leaf_count
    }
    dict lappend leaves $leaf_name $unit
  }
  lappend chain_units $leaves
}
puts "scan order: [llength $chains] chains over $leaf_count clock leaves"

# Give the centre of a unit's first flop
proc unit_centre {unit} {
  set box [[lindex $unit 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Order each chain
# From the scan_in buffer, the next leaf is the nearest one by wire. A leaf that is clocked more than
# SCAN_ORDER_SKEW later than the current one counts SCAN_ORDER_PENALTY microns further away, and each
# stage beyond the first that the two clock paths do not share counts SCAN_ORDER_FORK_PENALTY microns.
# Inside a leaf the flops follow nearest neighbours.
set orders {}
set chain 0
foreach leaves $chain_units {
  set in_box [[$block findInst "scan_in_buffer_$chain"] getBBox]
  set position [list [$in_box xMin] [$in_box yMin]]
  set arrival -1e9
  set path {}
  set centres {}
  dict for {leaf units} $leaves {
    set xs [lmap unit $units {lindex [unit_centre $unit] 0}]
    set ys [lmap unit $units {lindex [unit_centre $unit] 1}]
    dict set centres $leaf [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  set ordered {}
  set crossings 0
  set late 0
  set far 0
  set length 0
  while {[dict size $leaves]} {
    set best {}
    dict for {leaf units} $leaves {
      set cost [distance $position [dict get $centres $leaf]]
      if {[dict get $leaf_arrival $leaf] - $arrival > $order_skew} {
        set cost [expr {$cost + $late_penalty}]
      }
      if {[llength $path]} {
        set stages [unshared_stages $path [dict get $leaf_path $leaf]]
        set cost [expr {$cost + $fork_penalty * max(0, $stages - 1)}]
      }
      if {![llength $best] || $cost < [lindex $best 1]} {
        set best [list $leaf $cost]
      }
    }
    set leaf [lindex $best 0]
    if {[dict get $leaf_arrival $leaf] - $arrival > $order_skew && [llength $ordered]} {
      incr late
    }
    if {[llength $path] && [unshared_stages $path [dict get $leaf_path $leaf]] > 2} {
      incr far
    }
    set path [dict get $leaf_path $leaf]
    incr crossings
    set arrival [dict get $leaf_arrival $leaf]
    set pending [dict get $leaves $leaf]
    dict unset leaves $leaf
    while {[llength $pending]} {
      set nearest 0
      set nearest_distance {}
      set index 0
      foreach unit $pending {
        set step [distance $position [unit_centre $unit]]
        if {$nearest_distance eq "" || $step < $nearest_distance} {
          set nearest $index
          set nearest_distance $step
        }
        incr index
      }
      set unit [lindex $pending $nearest]
      set pending [lreplace $pending $nearest $nearest]
      incr length $nearest_distance
      set position [unit_centre $unit]
      lappend ordered {*}$unit
    }
  }
  puts [format "scan order: chain %d has %d flops on %d leaves, %d steps to a later leaf, %d parting three or more stages up, %.0f um of steps" \
    $chain [llength $ordered] $crossings $late $far [expr {double($length) / $dbu}]]
  lappend orders $ordered
  incr chain
}

# Take every scan input off its net, and remove repair buffers that are left with no load
set old_nets {}
foreach flops $chains {
  foreach inst $flops {
    set iterm [$inst findITerm SI]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
  }
}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set iterm [[$block findInst "scan_out_buffer_$chain"] findITerm A]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
}
set removed 0
while {[llength $old_nets]} {
  set old_nets [lassign $old_nets net]
  if {[catch {$net getName}] || [llength [$net getBTerms]]} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  if {[string match scan_*_buffer_* [$driver getName]]} {
    continue
  }
  lappend old_nets [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}
puts "scan order: $removed repair buffers of the old order removed"

# Stitch each chain in its new order, and list it
set listing [open $::env(SCAN_CHAIN_FILE) w]
puts $listing "# generated by flow/scan_order.tcl: chain order instance, order 0 next to scan_in, names as in the netlist"
set chain 0
foreach ordered $orders {
  set net [[[$block findInst "scan_in_buffer_$chain"] findITerm Y] getNet]
  set order 0
  foreach inst $ordered {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    puts $listing "$chain $order [string map {\\ {}} [$inst getName]]"
    incr order
  }
  [[$block findInst "scan_out_buffer_$chain"] findITerm A] connect $net
  incr chain
}
close $listing
