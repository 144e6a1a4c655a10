# signals to M7, the top's highest layer; M8 and M9 carry only power
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
