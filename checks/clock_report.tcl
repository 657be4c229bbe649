# Clock tree figures of one corner

# Read the corner's libraries and the layout
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
source [file join [file dirname [info script]] read_layout.tcl]
read_sdc $::env(SDC_FILE)

set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
  set parasitics "SPEF"
} else {
  source $::env(RC_FILE)
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set corner $::env(CORNER)
set prefix "clock-report: $corner"
puts "$prefix parasitics $parasitics"

# Give the worst setup and hold slack at each SRAM's data, address and enable pins, with the mode's derates
foreach sram [get_cells -filter "ref_name =~ fakeram*" *] {
  set inputs [get_pins -of_objects $sram -filter "direction == input && name != clk"]
  set setup [get_property [lindex [find_timing_paths -to $inputs -path_delay max -group_path_count 1] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to $inputs -path_delay min -group_path_count 1] 0] slack]
  if {$setup eq "" || $hold eq ""} {
    puts "$prefix error SRAM [get_full_name $sram] has no timed input path"
    continue
  }
  puts [format "%s sram_slack %s setup=%.1f hold=%.1f" $prefix [get_full_name $sram] $setup $hold]
}

# Take nominal delays through the propagated tree. The mode's derates are left out,
# because the targets are figures of the tree and not of one timing check.
unset_timing_derate

proc figures {values} {
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $sorted {
    set total [expr {$total + $value}]
  }
  set count [llength $sorted]
  set mean [expr {$total / $count}]
  return [format "count=%d min=%.1f mean=%.1f max=%.1f spread=%.1f" \
            $count [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

proc leaf_driver {pin} {
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    return [get_full_name [get_cells -of_objects $driver]]
  }
  return "port"
}

# Insertion and skew over every sink of each clock
foreach clock {clk pclk} {
  set sinks [all_registers -clock_pins -clock $clock]
  if {[llength $sinks] == 0} {
    puts "$prefix error clock $clock has no sinks"
    continue
  }
  set arrivals {}
  set macros 0
  set leaves {}
  foreach sink $sinks {
    set arrival [get_property $sink arrival_max_rise]
    dict set ::sink_arrival [get_full_name $sink] $arrival
    lappend arrivals $arrival
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $sink]]]
    if {[[$inst getMaster] isBlock]} {
      incr macros
    }
    dict set leaves [leaf_driver $sink] 1
  }
  puts "$prefix clock $clock [figures $arrivals] macros=$macros leaves=[dict size $leaves] port_leaves=[dict exists $leaves port]"
  dict set ::clock_mean $clock [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set ::clock_sinks($clock) $sinks
}

# SRAM clock pins against the registers that drive their inputs
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set cell [get_cells [$inst getName]]
  set clock_pin ""
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[dict exists $::sink_arrival [get_full_name $pin]]} {
      set clock_pin $pin
    } else {
      lappend inputs $pin
    }
  }
  if {$clock_pin eq ""} {
    puts "$prefix error SRAM [get_full_name $cell] has no clock pin among the sinks"
    continue
  }
  set sram_arrival [dict get $::sink_arrival [get_full_name $clock_pin]]
  set leads {}
  foreach start [get_fanin -to $inputs -flat -startpoints_only] {
    set name [get_full_name $start]
    if {[dict exists $::sink_arrival $name]} {
      lappend leads [expr {[dict get $::sink_arrival $name] - $sram_arrival}]
    }
  }
  if {[llength $leads] == 0} {
    puts "$prefix error SRAM [get_full_name $cell] has no driving registers"
    continue
  }
  puts "$prefix sram [get_full_name $cell] arrival=[format %.1f $sram_arrival] [figures $leads]"
}

# Port registers of the west and east edges, by clock
set edges {
  west {inputs {halo_w_in[*] scan_in[*]} outputs {halo_w_out[*]}}
  east {inputs {halo_e_in[*]} outputs {halo_e_out[*] scan_out[*]}}
}
dict for {edge ports} $edges {
  set registers {}
  foreach start [get_fanin -to [get_ports [dict get $ports outputs]] -flat -startpoints_only -trace_arcs all] {
    dict set registers [get_full_name $start] 1
  }
  foreach end [get_fanout -from [get_ports [dict get $ports inputs]] -flat -endpoints_only -trace_arcs all] {
    foreach pin [get_pins -of_objects [get_cells -of_objects $end]] {
      if {[dict exists $::sink_arrival [get_full_name $pin]]} {
        dict set registers [get_full_name $pin] 1
      }
    }
  }
  foreach clock {clk pclk} {
    set arrivals {}
    set leaves {}
    foreach sink $::clock_sinks($clock) {
      if {[dict exists $registers [get_full_name $sink]]} {
        lappend arrivals [dict get $::sink_arrival [get_full_name $sink]]
        dict set leaves [leaf_driver $sink] 1
      }
    }
    if {[llength $arrivals] == 0} {
      continue
    }
    set offset [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - [dict get $::clock_mean $clock]}]
    puts "$prefix port $edge $clock [figures $arrivals] leaves=[dict size $leaves] offset=[format %.1f $offset]"
  }
}
puts "$prefix done"
