# Port slacks of one set of constraints

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(HANDOFF_SPEF)

# Read the constraints against the routed tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
puts "handoff-views: constraints read"

# Write the worst setup and hold slack of every port's paths
set slacks [open $::env(HANDOFF_SLACKS) w]
set count 0
foreach port [get_ports *] {
  foreach side {max min} {
    set slack [get_property $port slack_$side]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      puts $slacks [format "%s %s %.3f" [get_full_name $port] $side $slack]
      incr count
    }
  }
}
close $slacks
puts "handoff-views: $count port slacks written"
