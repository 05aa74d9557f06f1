# Global routing capacity by layer
# Crowding Metal2 slows detailed routing, so it keeps the most room for pin
# access and the long wires go up.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
