# The partitions' views block M2 to M6 over them, so the top's east-west wires run only in the band and the north
# strip. The band east of the centre region overflowed with the platform's reserve of 25% of every layer, so the top
# keeps 10%.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
