# Timing of a layout around an ECO, one mode and corner

source $::env(LAYOUT_TOOL_TCL)
foreach lib $::env(ECO_TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_TIMING_DB)
set block [ord::get_db_block]
set label "eco timing: $::env(ECO_TIMING_LABEL) $::env(ECO_TIMING_MODE) $::env(ECO_TIMING_CORNER)"

# Extract once a layout, and read the parasitics back in every later session
set spef $::env(ECO_TIMING_SPEF)
if {![file exists $spef]} {
  extract_parasitics -ext_model_file $::env(ECO_RC_RULES)
  write_spef $spef
}
read_spef $spef

set ::clock_tree_built 1
read_sdc $::env(ECO_TIMING_SDC)
set_propagated_clock [all_clocks]

# Worst of the paths that a search gives, one a path group
proc worst_path {paths} {
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# Worst slack, total negative slack and failing endpoints of the check that the corner judges
set check [expr {$::env(ECO_TIMING_CORNER) eq "FF" ? "min" : "max"}]
set name [expr {$check eq "min" ? "hold" : "setup"}]
with_output_to_variable worst_text {report_worst_slack -$check -digits 1}
with_output_to_variable total_text {report_tns -$check -digits 1}
if {![regexp {worst slack \S+ (-?[0-9.]+)} $worst_text -> worst] || ![regexp {tns \S+ (-?[0-9.]+)} $total_text -> total]} {
  puts "$label FAIL no slack in the report"
  exit 1
}
set failing [llength [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
puts [format "%s %s worst %.1f ps, total %.1f ps, %d failing endpoints" $label $name $worst $total $failing]

# Worst slack at the D pins of the registers that the ECO changes or adds, new ones on their spares
set holders [dict create]
if {$::env(ECO_TIMING_SPARES) ne ""} {
  set handle [open $::env(ECO_TIMING_SPARES)]
  while {[gets $handle line] >= 0} {
    dict set holders [lindex $line 0] [lindex $line 1]
  }
  close $handle
}
set pins {}
set handle [open $::env(ECO_TIMING_REGISTERS)]
while {[gets $handle line] >= 0} {
  set register [lindex $line 1]
  set inst [$block findInst [string map {[ \\[ ] \\]} $register]]
  if {$inst eq "NULL" && [dict exists $holders $register]} {
    set inst [$block findInst [dict get $holders $register]]
  }
  if {$inst ne "NULL"} {
    lappend pins [timing_pin [$inst findITerm D]]
  }
}
close $handle
if {[llength $pins]} {
  set path [worst_path [find_timing_paths -to $pins -path_delay $check -group_path_count 1]]
  puts [format "%s %s at %d changed or added registers worst %.1f ps, ending at %s" $label $name [llength $pins] \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# Worst slack through the ECO's new nets
set nets [get_nets -quiet "$::env(ECO_NAME)_*"]
if {[llength $nets]} {
  set path [worst_path [find_timing_paths -through $nets -path_delay $check -group_path_count 1]]
  puts [format "%s %s through %d ECO nets worst %.1f ps, ending at %s" $label $name [llength $nets] \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  report_checks -through $nets -path_delay $check -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout}
}
