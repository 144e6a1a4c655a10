# the global router fills its highest layer over every partition, and M7 would not
# cross them; M8, which carries only power, is given to it with no capacity
set_routing_layers -signal M2-M8 -clock M4-M8
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M8 1.0
