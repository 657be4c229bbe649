# LAMBARENE-ECP routing settings

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/stage_report.tcl
export MIN_CLK_ROUTING_LAYER = M4
export ROUTE_SIGNAL_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export ROUTE_CLOCK_LAYERS = $(MIN_CLK_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)

# Timing ECO after detailed routing
# Hold is repaired to 6 ps beyond the 8 ps uncertainty, the room that flat timing of the chip takes
export ECO_HOLD_MARGIN = 6
