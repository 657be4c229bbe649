# Timing views of one corner

set corner $::env(VIEWS_CORNER)
set views_dir $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)

# Read the corner's libraries and the layout
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
puts "views: $corner read $::env(VIEWS_DB)"

# Extract the routed wires, or estimate them before routing
# Views from an earlier stage are only a first look, and before the clock tree their clocks stay ideal.
set stage $::env(VIEWS_STAGE)
if {$stage ni {placed cts routed}} {
  error "views: unknown stage $stage"
}
set spef_file $views_dir/${design}_$corner.spef
if {$stage eq "routed"} {
  extract_parasitics -ext_model_file $::env(VIEWS_RC_RULES)
  write_spef $spef_file
} else {
  source $::env(VIEWS_SETRC)
  estimate_parasitics -placement -spef_file $spef_file
}
set ::clock_tree_built [expr {$stage ne "placed"}]
read_spef $spef_file
puts "views: $corner parasitics in $spef_file"

# Constrain the functional mode without input drivers
read_sdc $::env(VIEWS_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Write the Liberty model
set model_file $views_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $model_file
puts "views: $corner model in $model_file, functional mode only"
