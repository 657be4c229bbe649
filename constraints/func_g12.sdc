# LAMBARENE-ECP functional mode, 1.2 GHz grade
# Every core-clock port keeps the share of the period that it has at 1.0 GHz. Crossings and resets are
# bounded by one core period. The APB budget is unchanged, and pclk is declared at five core periods.

# Clocks
create_clock -name clk -period 833 [get_ports clk]
# pclk at five core periods (240 MHz), the rate at which the bench runs it
create_clock -name pclk -period 4165 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM views
# The fakeram models have one view for every corner, so their delays take 10% each way
# and their setup and hold checks grow by 10%.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Scan enable
# Hold scan_en low, because the functional mode shifts nothing and the clock gates then follow their own enables.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports {halo_w_out[*] halo_e_out[*] scan_out[*]}]
set_load 10 [get_ports {evt_tvalid evt_tdata[*] evt_tlast cnt_tvalid cnt_tdata[*] cnt_tlast prdata[*] pready pslverr}]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Pixel input from the lane receiver in the notch, 40% of the period
set pixel_inputs [get_ports {pix_tvalid pix_tdata[*] pix_tuser pix_tlast}]
set_input_delay {*}$core_clock -max 333.2 $pixel_inputs
set_input_delay {*}$core_clock -min 0 $pixel_inputs

# Events and counts to the collector, 55% of the period
set_input_delay {*}$core_clock -max 458.15 [get_ports evt_tready]
set_input_delay {*}$core_clock -min 0 [get_ports evt_tready]
set stream_outputs [get_ports {evt_tvalid evt_tdata[*] evt_tlast cnt_tvalid cnt_tdata[*] cnt_tlast}]
set_output_delay {*}$core_clock -max 458.15 $stream_outputs
set_output_delay {*}$core_clock -min 0 $stream_outputs

# Halo to the abutted copies, 50% of the period
set halo_inputs [get_ports {halo_w_in[*] halo_e_in[*]}]
set halo_outputs [get_ports {halo_w_out[*] halo_e_out[*]}]
set_input_delay {*}$core_clock -max 416.5 $halo_inputs
set_input_delay {*}$core_clock -min 0 $halo_inputs
set_output_delay {*}$core_clock -max 416.5 $halo_outputs
set_output_delay {*}$core_clock -min 0 $halo_outputs

# Scan ports, chains 0 to 6 on clk and chain 7 on pclk, half the core period
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 416.5 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 416.5 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$apb_clock -max 416.5 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_clock -max 416.5 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[7]}]

# APB, with the same budget as at 1.0 GHz
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*] pstrb[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_clock -max 2000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 2000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Crossings between clk and pclk
# The two clocks are asynchronous and every crossing ends in a synchronizer or in data qualified by one.
# Bound each direction to one core period, and drop hold, which has no meaning between unrelated edges.
set_max_delay -ignore_clock_latency 833 -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 833 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Asynchronous resets
# rst_n and presetn are asynchronous at the pins and feed only their two-flop reset synchronizers.
# Bound them like the crossings, with no hold check against either clock.
set_max_delay -ignore_clock_latency 833 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
