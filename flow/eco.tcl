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
