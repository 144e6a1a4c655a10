# global route of the placed level, before the clock tree, to read the congestion only
set_global_routing_layer_adjustment M2-M6 0.25
set_routing_layers -signal M2-M6 -clock M4-M6
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORT)
