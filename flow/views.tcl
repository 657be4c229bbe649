# Timing views of one mode and corner

set corner $::env(VIEWS_CORNER)
set mode $::env(HANDOFF_MODE)
if {$mode ni {func shift}} {
  error "views: unknown mode $mode"
}
set views_dir $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)

# Read the corner's libraries and the layout
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
puts "views: $mode $corner read $::env(VIEWS_DB)"

# Extract the routed wires, estimate them before routing, or read back the SPEF of the corner
# Views from an earlier stage are only a first look, and before the clock tree their clocks stay ideal.
set stage $::env(VIEWS_STAGE)
if {$stage ni {placed cts routed}} {
  error "views: unknown stage $stage"
}
set spef_file $views_dir/${design}_$corner.spef
set parasitics $::env(VIEWS_PARASITICS)
if {$parasitics ni {write read}} {
  error "views: unknown parasitics step $parasitics"
}
if {$parasitics eq "read"} {
  if {![file exists $spef_file]} {
    error "views: $spef_file is missing"
  }
} elseif {$stage eq "routed"} {
  extract_parasitics -ext_model_file $::env(VIEWS_RC_RULES)
  write_spef $spef_file
} else {
  source $::env(VIEWS_SETRC)
  estimate_parasitics -placement -spef_file $spef_file
}
set ::clock_tree_built [expr {$stage ne "placed"}]
read_spef $spef_file
puts "views: $mode $corner parasitics from $spef_file"

# Constrain the mode without input drivers
read_sdc $::env(VIEWS_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Write the Liberty model
set model_file $views_dir/${design}_${mode}_$corner.lib
write_timing_model -library_name ${design}_${mode}_$corner $model_file

# Find the ports whose paths start or end at an SRAM
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
set sram_pins [get_pins -of_objects [get_cells $srams]]
set sram_ports {}
set port_count 0
foreach port [get_ports *] {
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -to $sram_pins -path_delay min_max]
  } else {
    set paths [find_timing_paths -from $sram_pins -to $port -path_delay min_max]
  }
  if {[llength $paths]} {
    lappend sram_ports [get_full_name $port]
  }
  incr port_count
}
puts "views: $mode $corner [llength $sram_ports] of $port_count ports have paths to or from the [llength $srams] SRAMs"

# Compare the worst register path of each SRAM clock with its worst path to or from an SRAM
set period_notes {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers [all_registers -clock $name -cells]
  set register_names [lmap cell $registers {get_full_name $cell}]
  set clocked_srams {}
  foreach cell [get_cells $srams] {
    if {[get_full_name $cell] in $register_names} {
      lappend clocked_srams $cell
    }
  }
  if {![llength $clocked_srams]} {
    continue
  }
  set register_paths [find_timing_paths -path_delay max -from $registers -to $registers]
  set clocked_pins [get_pins -of_objects $clocked_srams]
  set sram_paths [concat [find_timing_paths -path_delay max -from $clocked_pins -to $registers] \
                    [find_timing_paths -path_delay max -from $registers -to $clocked_pins]]
  if {![llength $register_paths] || ![llength $sram_paths]} {
    continue
  }
  set worst_slack [tcl::mathfunc::min {*}[lmap path $register_paths {expr {[$path slack] * 1e12}}]]
  set sram_slack [tcl::mathfunc::min {*}[lmap path $sram_paths {expr {[$path slack] * 1e12}}]]
  if {$sram_slack <= $worst_slack + 0.5} {
    lappend period_notes "The minimum_period of $name rests on a path to or from an SRAM and is an estimate."
  } else {
    lappend period_notes [format "The minimum_period of %s comes from a register path, and the worst path to or from an SRAM has %.1f ps more slack." \
                            $name [expr {$sram_slack - $worst_slack}]]
  }
  puts [format "views: %s %s worst %s register path %.1f ps of slack, worst SRAM path %.1f ps" $mode $corner $name \
          $worst_slack $sram_slack]
}

# Say in the model which mode it holds and what rests on the SRAM views
set upper_corner [string toupper $corner]
set periods [join [lmap clock [all_clocks] {format "%s %g ps" [get_name $clock] [get_property $clock period]}] {, }]
if {$mode eq "func"} {
  set mode_note "Functional mode (scan_en held low, $periods) at $upper_corner, from the $stage database."
  set other_note "The scan shift mode is in ${design}_shift_$corner.lib."
} else {
  set mode_note "Scan shift mode (scan_en held high, $periods) at $upper_corner, from the $stage database."
  set other_note "The functional mode is in ${design}_func_$corner.lib."
}
set sram_note "The SRAMs have a typical view only, so figures that rest on it are estimates."
if {[llength $sram_ports]} {
  append sram_note " The arcs of [join $sram_ports {, }] pass through an SRAM and are estimates."
} else {
  append sram_note " No port arc passes through an SRAM, and the SRAM clock pins enter only as load on the clock tree."
}
if {[llength $period_notes]} {
  append sram_note " [join $period_notes { }]"
}
set model [open $model_file]
set text [read $model]
close $model
set first_line [string first "\n" $text]
set library_comment "  comment : \"$mode_note $sram_note\";"
set notes "/* $mode_note\n   $other_note $sram_note */\n"
set text "[string range $text 0 $first_line]$notes[string range $text [expr {$first_line + 1}] end]"
if {![regsub {\n  comment : "";} $text "\n$library_comment" text]} {
  error "views: $model_file has no empty library comment to fill"
}
set model [open $model_file w]
puts -nonewline $model $text
close $model
puts "views: $mode $corner model in $model_file"
