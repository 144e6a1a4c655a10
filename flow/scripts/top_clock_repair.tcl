set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/top_clock_balance.tcl
source $::env(FLOW_SCRIPTS)/cts_repair.tcl
