# Clock arrivals of one mode and corner

set mode $::env(HANDOFF_MODE)
set corner $::env(VIEWS_CORNER)
set stage $::env(VIEWS_STAGE)

# Read the corner's libraries, the hand-off netlist and its parasitics
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(VIEWS_SPEF)

# Read the mode's sign-off constraints, which measure the arrivals on the built tree
set ::clock_tree_built [expr {$stage ne "placed"}]
read_sdc $::env(HANDOFF_SOURCE_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Write each clock's mean arrival, and the early and late arrival of the register nearest it
set arrivals [open $::env(HANDOFF_ARRIVALS) w]
puts $arrivals "# Clock arrivals in ps, $mode mode at [string toupper $corner]"
puts $arrivals "stage $stage"
puts $arrivals "database $::env(VIEWS_DB)"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set mean [mean_clock_arrival $name]
  set reference [lindex [at_mean_arrival $name] 3]
  if {$reference eq ""} {
    set early 0.0
    set late 0.0
    set reference_name none
  } else {
    set reference_name [get_full_name $reference]
    with_output_to_variable report [list report_arrival -digits 3 $reference]
    if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
      error "handoff-arrivals: no rising arrival of $name at $reference_name"
    }
  }
  puts $arrivals [format "clock %s mean %.3f early %.3f late %.3f reference %s" $name $mean $early $late $reference_name]
  puts [format "handoff-arrivals: %s %s %s mean %.1f ps, early %.1f and late %.1f ps at %s" \
          $mode $corner $name $mean $early $late $reference_name]
}
close $arrivals
