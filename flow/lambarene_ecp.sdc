# LAMBARENE-ECP flow constraints

# Start from the functional mode
source $::env(CONSTRAINTS_DIR)/func.sdc

# Scan enable
# Release scan_en and time it on the core clock like a halo input, so that placement and repair build
# its buffer tree and repair hold on the shift paths, which the functional case analysis hides.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_clock -max 500 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
