# Routing capacity by layer

# M2 and M3 carry most pin access, so they keep the largest reserve. M6 carries the crossbar read
# buses east over the macros of pair 2 and 3, whose obstructions cover M1 to M4, and is reserved
# least. M7 carries the fill bus north through the centre channel.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.15
