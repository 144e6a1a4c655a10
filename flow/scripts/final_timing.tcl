source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# constraints of the mode against the built tree
set ::clock_tree_built 1
source $::env(MODE_SDC)
set mode $::env(MODE)

# OpenSTA passes no edge through a clock gate whose test enable is held at 1, which would leave the
# gated flops untimed in shift mode, so the case analysis moves from scan_en to the scan flops' own enables
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend enables [sta::find_pin "[$inst getName]/SE"]
    }
  }
  set_case_analysis 1 $enables
}

# worst paths, insertion and skew
set corner $::env(CORNERS)
set report $::env(REPORTS_DIR)/6_timing_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_clock_latency -digits 1 >> $report
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# insertion to the flops, late arrivals with the derates; the memories are left out
set arrivals {}
foreach pin [all_registers -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
  lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# summary
set summary [open $::env(REPORTS_DIR)/6_timing_summary.txt a]
puts $summary [format "%s %s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" $mode $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $summary [format "%s %s: insertion to %d flops %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $mode $corner \
  [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
close $summary
