# Global routing layers and capacity

# The lanes' scan chains and status levels climb to the north strip over the
# lanes on M7, which carries little else at the top, so M7 keeps nearly all
# of its tracks; the other layers keep the platform's reserve for the pins.
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.05
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
