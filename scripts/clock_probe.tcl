# clock arrivals on a top database, for diagnosis: for each instance of PROBE_INSTS its place and
# the arrival and slew at its A and Y pins, the arrival at each partition's core_clk pin, and the
# range and mean of the top's own flops' clock arrivals, all late with the mode's derates.
# Runs as the stock flow's RUN_SCRIPT (it needs the flow's platform and Liberty set-up):
#   make -C $FLOW_HOME DESIGN_CONFIG=.../flow/ssa_top/config.mk WORK_HOME=build/ssa_top FLOW_VARIANT=base \
#     CORNERS=slow MODE_SDC=constraints/ssa_top/func.sdc PROBE_ODB=4_1_cts PROBE_PARASITICS=placement \
#     PROBE_INSTS="clkbuf_0_core_clk" RUN_SCRIPT=$PWD/scripts/clock_probe.tcl RUN_LOG_NAME_STEM=probe run
# PROBE_PARASITICS is placement, global_routing (on 5_1_grt or later) or extracted (6_final with its SPEF)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(PROBE_ODB).odb
set parasitics $::env(PROBE_PARASITICS)
if {$parasitics eq "extracted"} {
  read_spef $::env(RESULTS_DIR)/$::env(PROBE_ODB).spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}
set ::clock_tree_built 1
source $::env(MODE_SDC)
set_propagated_clock [all_clocks]
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "global_routing"} {
  estimate_parasitics -global_routing
} elseif {$parasitics ne "extracted"} {
  utl::error FLW 946 "PROBE_PARASITICS is $parasitics, not placement, global_routing or extracted."
}
set block [ord::get_db_block]
foreach name [split $::env(PROBE_INSTS)] {
  if {$name eq ""} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 947 "No instance $name."
  }
  set box [$inst getBBox]
  set a [sta::find_pin $name/A]
  set y [sta::find_pin $name/Y]
  set net [[$inst findITerm Y] getNet]
  puts [format "PROBE %s at %.1f,%.1f um: A %.1f ps (slew %.1f), Y %.1f ps (slew %.1f), drives %s (%d pins)" $name \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
    [get_property $a arrival_max_rise] [get_property $a slew_max_rise] \
    [get_property $y arrival_max_rise] [get_property $y slew_max_rise] [$net getName] [llength [$net getITerms]]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match fake* [[$inst getMaster] getName]]} {
    puts [format "PROBE pin %s/core_clk %.1f ps" [$inst getName] \
      [get_property [sta::find_pin [$inst getName]/core_clk] arrival_max_rise]]
  }
}
set arrivals {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
  lappend arrivals [get_property $pin arrival_max_rise]
}
if {![llength $arrivals]} {
  utl::error FLW 948 "No flop clocked by core_clk."
}
set arrivals [lsort -real $arrivals]
puts [format "PROBE top flops on core_clk: %d, %.1f to %.1f ps, mean %.1f ps" [llength $arrivals] \
  [lindex $arrivals 0] [lindex $arrivals end] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
