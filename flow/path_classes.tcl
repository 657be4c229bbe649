# Setup paths by unit

source $::env(LAYOUT_TOOL_TCL)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LAYOUT_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Take real clocks once the tree is built
# The port budgets count from the mean clock arrival, which the constraints measure only when
# they are read with the tree marked as built.
if {$::env(PATH_STAGE) ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$::env(PATH_STAGE) ne "place"} {
  set_propagated_clock [all_clocks]
}

# Unit of a pin: its instance path up to the first module, with array indexes taken out
proc unit_of {name} {
  set unit [lindex [split $name "."] 0]
  if {[string match "g_*" $unit] && [llength [split $name "."]] > 2} {
    set unit "$unit.[lindex [split $name "."] 1]"
  }
  regsub -all {\[[0-9]+\]} $unit "" unit
  if {![string match "u_*" $unit] && ![string match "g_*" $unit]} {
    set unit "top"
  }
  return $unit
}

# List the worst endpoint of each path up to the slack limit
set limit $::env(PATH_SLACK_LIMIT)
set paths [find_timing_paths -path_delay max -group_path_count $::env(PATH_COUNT) -endpoint_path_count 1 -slack_max $limit]
set listing [open $::env(PATH_LIST) w]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  puts $listing [format "%.1f %s %s %s %s" $slack [unit_of $start] [unit_of $end] $start $end]
}
close $listing
report_worst_slack -max -digits 1
puts "path classes: [llength $paths] endpoints at or under $limit ps written to $::env(PATH_LIST)"
