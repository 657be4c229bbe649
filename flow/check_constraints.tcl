# Constraint coverage

# Check that every endpoint is timed. The timer lists the synchronizer inputs of the asynchronous resets
# as unconstrained although a maximum delay bounds them, so an endpoint with a finite setup slack passes.
proc check_constraints {} {
  with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
  set untimed {}
  set listing 0
  foreach line [split $report "\n"] {
    if {[regexp {unconstrained endpoints} $line]} {
      set listing 1
      continue
    }
    if {![regexp {^\s+(\S.*)$} $line -> name]} {
      set listing 0
      continue
    }
    if {!$listing} {
      continue
    }
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
      set pins [get_ports -quiet $name]
    }
    if {![llength $pins]} {
      lappend untimed $name
      continue
    }
    set slack [get_property [lindex $pins 0] slack_max]
    if {![string is double -strict $slack] || $slack > 1e29} {
      lappend untimed $name
    }
  }
  if {[llength $untimed]} {
    error "constraints: [llength $untimed] unconstrained endpoints, such as [lindex $untimed 0]"
  }
  puts "constraints: every endpoint is timed"
}
check_constraints
