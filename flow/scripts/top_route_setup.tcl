# the clock tree was built for wires on M6 and M7, whose resistance its estimate used; on the
# low layers the long branches to the partitions and the east band would run far later
set_routing_layers -clock M6-M7
