# Routing layers and their capacity

set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS)
set_routing_layers -clock $::env(ROUTE_CLOCK_LAYERS)

# Keep a quarter of M2 to M4 for pin access, and free M5 and M6
# With a quarter off every layer, all overflow lay on M6 and M5 at the pin edges of the south bank
# row (x near 188 um, y 70 to 90 um), where the SRAM obstruction leaves only these two layers to cross,
# while M2 to M4 stayed under a quarter used. M6 needs no pin access inside the block, and its straps
# already count as blockages.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.0
