# ROUTING CAPACITY
# A quarter of every layer is kept back for the detailed router, as the
# platform does, except on M3 and M5. Those are the only vertical layers that
# leave an SRAM channel through its mouth, and the receive partition's trial
# route overflowed there at a quarter, while at 0.15 it did not.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M5 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
