source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# global route of the placed top, before the clock tree, with the flow's layers;
# M7 is routed only in its preferred north-south direction, also over the partitions
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/5_probe_congestion.rpt
orfs_write_db $::env(RESULTS_DIR)/5_probe.odb

# timing on global route parasitics with ideal clocks, as the flow sees it (scan_en free)
# and in the functional mode (scan_en low)
estimate_parasitics -global_routing
set summary [open $::env(REPORTS_DIR)/5_probe_summary.txt w]
set report $::env(REPORTS_DIR)/5_probe_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
puts $summary [format "flow: setup wns %.1f ps, tns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1 >> $report
puts $summary [format "functional: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary
puts [exec cat $::env(REPORTS_DIR)/5_probe_summary.txt]
