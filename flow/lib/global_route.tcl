# Global routing capacity

# Leave Metal2 and Metal3 room for pin access
# The placer read a lighter adjustment, which global routing replaces here.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
