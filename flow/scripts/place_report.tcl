# worst paths, setup at the slow corner and hold at the fast one
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay max -scenes slow -from [all_registers] -to [all_registers] -group_path_count 5 \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1 >> $report

# cell counts
set cells 0
set flops 0
set macros 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  incr cells
  if {[regexp {^(SDF|DFF)} $name]} {
    incr flops
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}

# summary
set summary [open $::env(REPORTS_DIR)/3_place_summary.txt w]
puts $summary [format "setup wns %.1f ps, tns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary "cells $cells, flops $flops, macros $macros, slvt $slvt ([format %.1f [expr {100.0 * $slvt / $cells}]]%)"
puts $summary "utilization [format %.1f [expr {100.0 * [rsz::utilization]}]]%"
close $summary
puts [exec cat $::env(REPORTS_DIR)/3_place_summary.txt]
