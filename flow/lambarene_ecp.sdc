# LAMBARENE-ECP flow constraints

# Start from the functional mode of the grade that the layout closes to
source $::env(FLOW_FUNC_SDC)

# Scan enable
# Release scan_en and time it on the core clock, so that placement and repair build its buffer tree
# and repair hold on the shift paths, which the functional case analysis hides. The tree gets the
# whole core period, because scan_en only changes in shift, where sign-off gives it half of 10 ns.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_clock -max 0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay {*}$apb_clock -max 500 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_clock -min 0 -add_delay [get_ports scan_en]

# Time scan_en into the registers of each clock on that clock only
# It changes only in shift, where both clocks run at 100 MHz, so the one-period bound of the functional
# crossings does not apply; hold from either clock stays checked.
set_false_path -setup -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pclk]
set_false_path -setup -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]
