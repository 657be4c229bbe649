# Timing ECO on the routed block

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] clock_arrivals.tcl]
load_design 5_route.odb 5_route.sdc

# Time the ports against the routed tree
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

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
extract_parasitics -for_timing -ext_model_file $rules
report_corners "routed"

# Size each SRAM's clock buffer for the lead on the routed tree
# The tree aimed the lead from placement estimates and one trial global route, and the routed mean
# misses it by up to 15 ps. A size of the SRAM's own buffer moves its clock by a few picoseconds, on the
# wires that it drives now; the sizes that change are placed and routed again below.
set lead $::env(CTS_SRAM_LEAD)
set sizes [lmap size $::env(ECO_SRAM_BUFFERS) {[ord::get_db] findMaster $size}]
set resized_nets {}
foreach sram [get_cells -filter "ref_name =~ fakeram*" *] {
  set clock_pin [get_pins -of_objects $sram -filter "name == clk"]
  set registers [sram_input_registers $sram]
  set register_arrival [mean_of [lmap pin $registers {clock_arrival $pin slow}]]
  set clock_net [[sta::sta_to_db_pin $clock_pin] getNet]
  set driver NULL
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![string match *_buffer [$driver getName]]} {
    error "eco: [get_full_name $sram] has no clock buffer of its own"
  }
  set old_master [$driver getMaster]
  set before [expr {$register_arrival - [clock_arrival $clock_pin slow]}]
  set best [list $old_master [expr {abs($before - $lead)}] $before]
  foreach master $sizes {
    $driver swapMaster $master
    set routed_lead [expr {$register_arrival - [clock_arrival $clock_pin slow]}]
    if {abs($routed_lead - $lead) < [lindex $best 1] - 0.5} {
      set best [list $master [expr {abs($routed_lead - $lead)}] $routed_lead]
    }
  }
  $driver swapMaster [lindex $best 0]
  if {[lindex $best 0] ne $old_master} {
    lappend resized_nets [[$driver findITerm A] getNet] $clock_net
  }
  puts [format "eco: %s lead %.1f ps, %.1f ps with %s" [get_full_name $sram] $before [lindex $best 2] [[lindex $best 0] getName]]
}
if {[llength $resized_nets]} {
  detailed_placement
  foreach net $resized_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Repair hold to the margin, then setup and the limits, on extracted wires
# Each round routes its changes and extracts again, and a round that loses is undone.
repair_routed_timing -hold_margin $hold_margin -setup_margin 0 \
  -extract_args [list -ext_model_file $rules] \
  -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0]
report_corners "repaired"
report_hold_buffers "eco"

# Fill the rows again and connect the new cells to the grid
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_4_eco.odb
