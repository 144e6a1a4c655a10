set block [ord::get_db_block]

# leaf nets of the ungated tree, found from each root through the tree's buffers
set leaves {}
foreach root [lsort -unique [lmap pin $::memory_clock_pins {lindex $pin 2}]] {
  set nets [list [$block findNet $root]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set buffers 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      # dummy loads of the tree builder drive nothing
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
        incr buffers
      }
    }
    if {!$buffers} {
      lappend leaves $net
    }
  }
}

# memory clock pins
# each memory gets a copy of the branch buffer above its nearest leaf, placed at its pins, so that it is
# clocked about one buffer ahead of the flops, which eases the 50 ps of hold on its inputs. a clock pin
# of 25 fF on a flop leaf would slow every flop on that leaf
set memories {}
foreach pin $::memory_clock_pins {
  dict lappend memories [lindex $pin 0] [lindex $pin 1]
}
set buffers {}
dict for {name terminals} $memories {
  set inst [$block findInst $name]
  set box [[$inst findITerm [lindex $terminals 0]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach leaf $leaves {
    lassign [[$leaf getFirstDriverInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set branch_buffer [[[[$nearest getFirstDriverInst] findITerm A] getNet] getFirstDriverInst]
  set branch [[$branch_buffer findITerm A] getNet]
  set pins {}
  foreach terminal $terminals {
    [$inst findITerm $terminal] connect $branch
    lappend pins "$name/$terminal"
  }
  lappend buffers [list [$branch getName] $pins [[$branch_buffer getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set count 0
estimate_parasitics -placement
foreach buffer $buffers {
  lassign $buffer branch pins master x y
  insert_buffer -net $branch -load_pins [lmap pin $pins {sta::find_pin $pin}] -buffer_cell $master \
    -location [list $x $y] -buffer_name clkbuf_memory_[incr count]
}

# scan port buffers
# the chains are stitched after the ports get their buffers, so a scan port can meet a flop directly
set count 0
foreach bterm [$block getBTerms] {
  if {![string match scan_* [$bterm getName]]} continue
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
  insert_buffer -net [$net getName] -buffer_cell $::env(SCAN_PORT_BUFFER) -buffer_name scan_port_buffer_[incr count] \
    -net_name scan_port_net_$count
}

# port budgets from the built tree
set ::clock_tree_built 1
source $::env(FUNC_SDC)
source $::env(FLOW_SCRIPTS)/free_scan_enable.tcl

# the functional SDC cuts the scan ports, which shift mode times with the same hold budgets,
# so the flow keeps their hold checks for repair and drops only their setup checks
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# setup and hold at both corners
# the flow alone limits fanout, because the scan enable's nets of 70 flops came out of detailed routing
# with slews of 340 ps against the flops' 320, while the estimates here and at global route showed none
set_max_fanout 24 [current_design]
estimate_parasitics -placement
repair_design
repair_timing_helper
detailed_placement
check_placement -verbose

# insertion and skew
set report $::env(REPORTS_DIR)/4_cts_clock.rpt
report_clock_latency -scenes slow -digits 1 > $report
report_clock_latency -scenes fast -digits 1 >> $report
report_clock_skew -setup -scenes slow -digits 1 >> $report
report_clock_skew -hold -scenes fast -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
