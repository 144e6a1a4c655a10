# the change's last steps on its routed top: fillers, supply connections, placement and routing
# checks, and the database that the flow finishes (flow/scripts/top_eco.tcl)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed -verbose]} {
  write_db $::env(RESULTS_DIR)/6_eco_unrouted.odb
  utl::error FLW 935 "The change left unrouted nets."
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
