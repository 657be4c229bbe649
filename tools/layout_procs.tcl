# Layout tool commands behind the flow scripts

# Extract the routed wires for timing
proc extract_routed {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# Repair hold to the margin, then setup and the limits, routing each round
proc repair_routed {hold_margin rules route_args} {
  repair_routed_timing -hold_margin $hold_margin -setup_margin 0 -extract_args [list -ext_model_file $rules] \
    -route_args $route_args
}

# Find the timing pin and instance of a database object
proc timing_pin {iterm} {
  return [sta::db_to_sta_pin $iterm]
}

proc timing_instance {inst} {
  return [sta::db_to_sta_inst $inst]
}
