# Global routing layers

# Reserve 10% of each signal layer for the detailed router, in place of the
# platform's 25%. The strip above the SRAMs overflowed by one track on a few
# dozen edges with the larger reserve, and the detailed router cleared them.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
