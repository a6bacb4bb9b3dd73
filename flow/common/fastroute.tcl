# GLOBAL ROUTING LAYERS
# The platform's file takes a quarter of every layer's capacity. The partitions' grid at 2.7 um, with a via
# stack from the M2 rails to each M5 strap, takes M3 and M4 tracks beside every strap, and global routing of
# the bank then ended with 4 overflows at 0.25 (GRT-0116, which suggested 0.09). A sixth is kept back instead.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
