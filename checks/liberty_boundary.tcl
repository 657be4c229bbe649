# Boundary times of the block or of its model

set side $::env(BOUNDARY_SIDE)
set design $::env(DESIGN_NAME)

# Read the routed block with its parasitics, or the model inside a wrapper
if {$side eq "block"} {
  foreach lib $::env(BOUNDARY_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(BOUNDARY_NETLIST)
  link_design $design
  read_spef $::env(BOUNDARY_SPEF)
} else {
  read_liberty $::env(BOUNDARY_MODEL)
  read_verilog $::env(BOUNDARY_WRAPPER)
  link_design ${design}_boundary
}
puts "liberty-boundary: $side read"

# Constrain the mode against the clock edge at the clock pins
# Port delays then count from the pin, as at the chip, and not from the mean register arrival,
# which the model can't see.
set ::clock_tree_built 0
read_sdc $::env(BOUNDARY_SDC)
if {$::env(BOUNDARY_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Find the clock pins
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}

# Time unclocked inputs from the edge of the clock that captures them in the block
# The reset pins carry a bound that ignores clock latency, which no Liberty arc can hold, so both
# sides time them like every other input. The block finds each clock, and the model takes the same.
if {$side eq "block"} {
  set rebased {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $sources || [llength [get_property $port clock_domains]]} {
      continue
    }
    with_output_to_variable text {report_checks -from $port -path_delay max -format json}
    if {![regexp {"endpoint": "([^"]*)"} $text -> endpoint]} {
      continue
    }
    set clocks {}
    foreach pin [get_pins -of_objects [get_cells -of_objects [get_pins $endpoint]]] {
      if {[get_property $pin is_register_clock]} {
        lappend clocks {*}[lmap clock [get_property $pin clocks] {get_name $clock}]
      }
    }
    if {[llength $clocks] != 1} {
      error "liberty-boundary: $name ends at $endpoint, which has clocks {$clocks}"
    }
    lappend rebased $name [lindex $clocks 0]
  }
  set file [open $::env(BOUNDARY_REBASED) w]
  puts $file $rebased
  close $file
} else {
  set file [open $::env(BOUNDARY_REBASED)]
  set rebased [read $file]
  close $file
}
foreach {name clock} $rebased {
  unset_path_exceptions -setup -from [get_ports $name]
  set_input_delay 0 -clock $clock [get_ports $name]
  puts "liberty-boundary: $side times $name from the edge of $clock"
}

# Required times at inputs and arrival times at outputs, in ps from the clock edge at its pin
set report [open $::env(BOUNDARY_REPORT) w]
set count 0
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $sources} {
    continue
  }
  set direction [get_property $port direction]
  set kind [expr {$direction eq "input" ? "required" : "arrival"}]
  set clocks [join [lsort [lmap clock [get_property $port clock_domains] {get_name $clock}]] ,]
  set values {}
  foreach min_max {max min} {
    foreach rise_fall {rise fall} {
      lappend values [get_property $port ${kind}_${min_max}_${rise_fall}]
    }
  }
  puts $report "$name $direction [expr {$clocks eq {} ? "-" : $clocks}] $values"
  incr count
}
close $report
puts "liberty-boundary: $side wrote $count ports to $::env(BOUNDARY_REPORT)"
