# a new session that routes the change's top again after a pin without access point
# (flow/scripts/top_eco_access.tcl): the router of the first session keeps its own copy of the
# design, which does not see the wires destroyed since, so the route runs on the database written
# there
read_db $::env(ECO_REROUTE_DB)
source $::env(FLOW_SCRIPTS)/top_route_setup.tcl
detailed_route {*}$::env(ECO_ROUTE_ARGS)
source $::env(FLOW_SCRIPTS)/top_eco_finish.tcl
