# Constraint check run

# End the run on names that match nothing and on the project's own check, and not on the timing
# checks that a bare netlist with ideal clocks is bound to miss.
check_run {}
source $::env(CHECK_SCRIPT)
