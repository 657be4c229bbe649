# Two abutted copies timed flat

set corner $::env(PAIR_CORNER)
set mode $::env(PAIR_MODE)
set tag "$corner $mode"

# Read both copies and the parasitics of each
foreach lib $::env(PAIR_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PAIR_NETLIST)
read_verilog $::env(PAIR_TOP)
link_design lambarene_ecp_pair
read_spef -path u_west $::env(PAIR_SPEF_WEST)
read_spef -path u_east $::env(PAIR_SPEF_EAST)
puts "pair-timing: $tag read u_west from $::env(PAIR_SPEF_WEST), u_east from $::env(PAIR_SPEF_EAST)"

# Read the nets that join the copies, each stitched whole at the abutted pins
# A net that leaves a copy gets no parasitics from that copy's own file.
read_spef $::env(PAIR_SPEF_JOINS)
set bare {}
foreach net [get_nets *] {
  if {[get_property $net wire_capacitance] <= 0} {
    lappend bare [get_full_name $net]
  }
}
if {[llength $bare]} {
  error "pair-timing: no parasitics on the pair nets [join $bare {, }]"
}
puts "pair-timing: $tag read the nets between the copies from $::env(PAIR_SPEF_JOINS)"

# Constrain the pair and propagate the clock trees of both copies
read_sdc $::env(PAIR_SDC)
set_propagated_clock [all_clocks]

# Worst path of one kind to each endpoint through a pin, as a list of {startpoint endpoint slack}
proc paths_through {pin delay} {
  with_output_to_variable text {
    report_checks -through $pin -path_delay $delay -format json -digits 6 -group_path_count 1000 -endpoint_path_count 1
  }
  set paths {}
  foreach line [split $text "\n"] {
    regexp {^\s*"startpoint": "([^"]*)"} $line -> startpoint
    regexp {^\s*"endpoint": "([^"]*)"} $line -> endpoint
    if {[regexp {^\s*"slack": ([-0-9.eE+]+)} $line -> slack]} {
      if {![info exists startpoint] || ![info exists endpoint]} {
        error "pair-timing: unparsed path through [get_full_name $pin]"
      }
      lappend paths [list $startpoint $endpoint [expr {$slack * 1e12}]]
      unset startpoint endpoint
    }
  }
  return $paths
}

# Judge every connection between the copies
# Each group names the receiving pins and the copies that launch and capture across them.
set groups {
  "halo west to east" u_east/halo_w_in u_west u_east
  "halo east to west" u_west/halo_e_in u_east u_west
  "scan west to east" u_east/scan_in u_west u_east
}
set report [open $::env(PAIR_REPORT) w]
set failures 0
set counted 0
set worst [dict create max {} min {}]
foreach {group bus launch capture} $groups {
  set group_worst [dict create max {} min {}]
  set pins [get_pins $bus\[*\]]
  if {[llength $pins] == 0} {
    error "pair-timing: no pins match $bus"
  }
  foreach pin $pins {
    set name [get_full_name $pin]
    foreach delay {max min} {
      set check [dict get {max setup min hold} $delay]
      set paths [paths_through $pin $delay]
      if {[llength $paths] == 0} {
        puts "pair-timing: FAIL $tag $check through $name: no path"
        puts $report "$name $check no path"
        incr failures
        continue
      }
      foreach path $paths {
        lassign $path startpoint endpoint slack
        puts $report [format "%s %s %.1f %s %s" $name $check $slack $startpoint $endpoint]
        if {![string match $launch/* $startpoint] || ![string match $capture/* $endpoint]} {
          puts "pair-timing: FAIL $tag $check through $name runs from $startpoint to $endpoint"
          incr failures
        } elseif {$slack < 0} {
          puts [format "pair-timing: FAIL %s %s through %s: slack %.1f ps from %s to %s" $tag $check $name $slack $startpoint $endpoint]
          incr failures
        }
        set previous [dict get $worst $delay]
        if {$previous eq {} || $slack < [lindex $previous 0]} {
          dict set worst $delay [list $slack $name]
        }
        set previous [dict get $group_worst $delay]
        if {$previous eq {} || $slack < $previous} {
          dict set group_worst $delay $slack
        }
        incr counted
      }
    }
  }
  set slacks [lmap delay {max min} {
    expr {[dict get $group_worst $delay] eq {} ? "none" : [format "%.1f ps" [dict get $group_worst $delay]]}
  }]
  puts "pair-timing: $tag $group, [llength $pins] connections, worst setup slack [lindex $slacks 0], worst hold slack [lindex $slacks 1]"
}
close $report

# Summarize
foreach delay {max min} {
  set check [dict get {max setup min hold} $delay]
  set found [dict get $worst $delay]
  if {$found ne {}} {
    puts [format "pair-timing: %s worst %s slack %.1f ps through %s" $tag $check {*}$found]
  }
}
puts "pair-timing: $tag $counted paths judged"
puts "pair-timing: $tag not checked: paths inside each copy, the pair's own ports, clock skew between the copies' clk pins, crosstalk"
if {$failures} {
  puts "pair-timing: FAIL $tag, $failures failing paths"
  exit 1
}
puts "pair-timing: PASS $tag"
