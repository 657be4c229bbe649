# LAMBARENE-ECP routing settings

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/stage_report.tcl
export MIN_CLK_ROUTING_LAYER = M4
export ROUTE_SIGNAL_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export ROUTE_CLOCK_LAYERS = $(MIN_CLK_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)

# Timing ECO after detailed routing
# Hold is repaired to 7 ps beyond the 8 ps uncertainty: the room that flat timing of the chip takes, and
# the 1 ps by which sign-off extraction read the worst hold path below the ECO's own (run 024)
export ECO_HOLD_MARGIN = 7
# Hold uncertainty at the SRAM clock pins in the ECO: the 8 ps of every clock and 8 ps more
export ECO_SRAM_HOLD_UNCERTAINTY = 16
# Sizes that the ECO may give each SRAM's own clock buffer, and each leaf buffer, to set its lead
export ECO_SRAM_BUFFERS = BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL \
                          BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
# More sizes for the SRAM's own buffer alone, in LVT, whose delays fall between those of the SLVT sizes
export ECO_SRAM_LVT_BUFFERS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
                              BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
# Window of each SRAM's lead over its input registers, on the ECO's own extraction. Through the SRAM
# clock gate the clock report on the hand-off parasitics read the leads 3.5 ps below to 2.4 ps above
# the ECO's figures (release 1.5's trial layouts), against 1.1 to 3.8 ps above without the gate (runs
# 018 and 029), so the ECO aims 0.5 ps under the middle of the specification's 20 to 40 ps.
export ECO_SRAM_LEAD_WINDOW = 19.5 39.5
# Passes of the SRAM and leaf sizing on the repaired wires, each routed and repaired, until no size changes
export ECO_SIZE_PASSES = 3
# A leaf that no size brings within this many picoseconds of its group's mean arrival gets one feeder
# more, or one less, before the repair
export ECO_LEAF_FEEDER_ERROR = 6
# Slowest clock edge at a register that a resized leaf may give, at the slow corner
export ECO_LEAF_SLEW = 52
