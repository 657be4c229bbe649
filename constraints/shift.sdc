# LAMBARENE-ECP scan shift mode

# Clocks from the tester
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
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
# Hold scan_en high, because this mode only shifts the chains and every clock gate must pass its clock.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports {halo_w_out[*] halo_e_out[*] scan_out[*]}]
set_load 10 [get_ports {evt_tvalid evt_tdata[*] evt_tlast cnt_tvalid cnt_tdata[*] cnt_tlast prdata[*] pready pslverr}]

# Half of the shift period at every port
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]
set port_budget 5000

# Core clock ports, with chains 0 to 6
set core_inputs [get_ports {pix_tvalid pix_tdata[*] pix_tuser pix_tlast evt_tready halo_w_in[*] halo_e_in[*]
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {evt_tvalid evt_tdata[*] evt_tlast cnt_tvalid cnt_tdata[*] cnt_tlast halo_w_out[*] halo_e_out[*]
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max $port_budget $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max $port_budget $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# APB clock ports, with chain 7
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*] pstrb[*] scan_in[7]}]
set apb_outputs [get_ports {prdata[*] pready pslverr scan_out[7]}]
set_input_delay {*}$apb_clock -max $port_budget $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max $port_budget $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Crossings between clk and pclk
# The tester runs both clocks at the same rate but with no stated phase, and no chain crosses between them.
# Bound each direction to one core period of the 1.2 GHz grade, which also meets the 1.0 GHz bound,
# with no hold check between unrelated edges.
set_max_delay -ignore_clock_latency 833 -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 833 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Asynchronous resets
# rst_n and presetn stay asynchronous at the pins in this mode and feed only their reset synchronizers.
# Bound them like the crossings.
set_max_delay -ignore_clock_latency 833 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
