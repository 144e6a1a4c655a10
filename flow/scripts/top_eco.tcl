source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}
source $::env(PLATFORM_DIR)/setRC.tcl
# the project's cell list, as in every stage of the flow
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# constraints of the routed top, as in the repair after the tree
set ::clock_tree_built 1
source $::env(FUNC_SDC)
source $::env(FLOW_SCRIPTS)/free_scan_enable.tcl
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/top_clock_procs.tcl

# clock gates
# the clock gate of the RTL is an RVT cell, which takes about 120 ps at SS and leaves the gated
# drain entries the latest registers of the engine. Its SLVT twin has the same layout, so the
# swap needs no new routing
set gate [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate
    incr swapped
  }
}
utl::info FLW 936 "$swapped clock gates swapped to SLVT."

# nets and their pins before the changes, so that only changed nets lose their wires
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set before [net_pins]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

# clock sinks on the extracted tree
# a block counts from its pin with its view's earliest and latest registers, the latest with the
# tree stage's margin; a memory with its lead. each sink group is the net that clocks it
proc view_latency {master arc} {
  set file [open $::env(ABSTRACTS)/$master/${master}_slow.lib]
  set text [read $file]
  close $file
  set pin [string first {pin("core_clk")} $text]
  set pattern [string map [list ARC $arc] {ARC_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
  if {$pin < 0 || ![regexp -start $pin $pattern $text -> latency]} {
    utl::error FLW 930 "No ${arc}_clock_tree_path on core_clk in the view of $master."
  }
  return $latency
}
set ::core_root [[[$block findBTerm core_clk] getNet] getName]
set latency {}
set spread {}
set ::terminals {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  if {[string match fake* $master]} {
    dict set latency [$inst getName] $::env(CLOCK_MEMORY_LEAD_PS)
    dict set spread [$inst getName] 0.0
    dict set ::terminals [$inst getName] {rclk wclk}
  } else {
    set late [expr {[view_latency $master max] + $::env(CLOCK_PARTITION_MARGIN_PS)}]
    dict set latency [$inst getName] $late
    dict set spread [$inst getName] [expr {$late - [view_latency $master min]}]
    dict set ::terminals [$inst getName] core_clk
  }
}
proc sink_groups {latency spread} {
  set groups {}
  foreach sink [clock_sinks $latency] {
    lassign $sink iterm time
    set net [[$iterm getNet] getName]
    set inst [[$iterm getInst] getName]
    set early $time
    if {[dict exists $spread $inst]} {
      set early [expr {$time - [dict get $spread $inst]}]
    }
    if {![dict exists $groups $net]} {
      dict set groups $net [list $early $time {}]
    }
    lassign [dict get $groups $net] low high iterms
    dict set groups $net [list [expr {min($low, $early)}] [expr {max($high, $time)}] [lappend iterms $iterm]]
  }
  return $groups
}
set groups [sink_groups $latency $spread]
set latest [tcl::mathfunc::max {*}[lmap {net group} $groups {lindex $group 1}]]
set earliest [tcl::mathfunc::min {*}[lmap {net group} $groups {lindex $group 0}]]
utl::info FLW 931 "Clock sinks before the change: [format %.1f $earliest] to [format %.1f $latest] ps."

# the balancing buffers of the tree stage above each group, with the delay that each adds
proc balancing_delay {inst} {
  if {![regexp {^clkbuf_(delay|trim)_} [$inst getName]]} {
    return ""
  }
  return [expr {[arrival [$inst findITerm Y]] - [arrival [$inst findITerm A]]}]
}
proc delay_buffers {net} {
  set buffers {}
  while {$net ne "" && $net ne "NULL"} {
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL"} break
    set gain [balancing_delay $driver]
    if {$gain ne ""} {
      lappend buffers [list $driver $gain]
    }
    set net [parent_net $net]
  }
  return $buffers
}
set below {}
dict for {name group} $groups {
  set net [$block findNet $name]
  while {$net ne "" && $net ne "NULL"} {
    dict lappend below [$net getName] $name
    set net [parent_net $net]
  }
}
set gains {}
foreach inst [$block getInsts] {
  set gain [balancing_delay $inst]
  if {$gain ne ""} {
    lappend gains $gain
  }
}
set step [expr {[llength $gains] ? [tcl::mathop::+ {*}$gains] / [llength $gains] : 20.0}]

# late groups lose balancing buffers, from the leaf up; a group below that falls early gains
# buffers of its own in the next step
set high $::env(CLOCK_ECO_LATEST_PS)
set low [expr {$high - $::env(CLOCK_ECO_WINDOW_PS)}]
set shift {}
dict for {name group} $groups {
  dict set shift $name 0.0
}
set removed {}
dict for {name group} $groups {
  lassign $group early late
  foreach entry [delay_buffers [$block findNet $name]] {
    if {$late + [dict get $shift $name] <= $high} break
    lassign $entry driver gain
    if {[$driver getName] in $removed} continue
    set output [[$driver findITerm Y] getNet]
    lappend removed [$driver getName]
    foreach other [dict get $below [$output getName]] {
      dict set shift $other [expr {[dict get $shift $other] - $gain}]
    }
  }
}

# early groups gain buffers at their own net, short of the latest time
set ::clock_buffer [[ord::get_db] findMaster $::env(CLOCK_BALANCE_BUFFER)]
set added 0
dict for {name group} $groups {
  lassign $group early late iterms
  set early [expr {$early + [dict get $shift $name]}]
  set late [expr {$late + [dict get $shift $name]}]
  set count [expr {int(ceil(($low - $early) / $step))}]
  set count [expr {min($count, int(floor(($high - $late) / $step)))}]
  set net [$block findNet $name]
  for {set buffer 0} {$buffer < $count} {incr buffer} {
    insert_delay $net eco_[incr added] $iterms
    set net [[lindex $iterms 0] getNet]
  }
  dict set shift $name [expr {[dict get $shift $name] + max($count, 0) * $step}]
}
if {[llength $removed]} {
  remove_buffers {*}$removed
}
utl::info FLW 932 "Clock change: [llength $removed] balancing buffers removed, $added added ([format %.1f $step] ps each)."
set planned [lmap {name group} $groups {list [expr {[lindex $group 0] + [dict get $shift $name]}] [expr {[lindex $group 1] + [dict get $shift $name]}]}]
utl::info FLW 933 "Clock sinks planned: [format %.1f [tcl::mathfunc::min {*}[lmap range $planned {lindex $range 0}]]] to\
  [format %.1f [tcl::mathfunc::max {*}[lmap range $planned {lindex $range 1}]]] ps."

# slew, then setup and hold, on the extracted wires; the new nets have none until they are routed
remove_fillers
source $::env(FLOW_SCRIPTS)/eco_slew.tcl
repair_clock_slew
repair_slew_extracted
repair_timing -setup -hold -setup_margin $::env(ECO_SETUP_MARGIN_PS) -hold_margin $::env(ECO_HOLD_MARGIN_PS) \
  -skip_pin_swap -skip_gate_cloning -verbose
# the input ports keep a larger hold margin, which flat timing across the hierarchy needs
source $::env(FLOW_SCRIPTS)/eco_port_hold.tcl
repair_port_hold

# only new and resized cells move
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend moved $inst
    }
  }
}
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# changed nets are routed again
set after [net_pins]
set changed 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
utl::info FLW 934 "$changed nets routed again."

# a global route of the whole top guides the router, which keeps the wires that stand
source $::env(FLOW_SCRIPTS)/top_fastroute.tcl
source $::env(FLOW_SCRIPTS)/top_route_setup.tcl
global_route

# the remainder after routing (flow/scripts/top_eco_finish.tcl) runs here, or, after the router
# stopped on a pin without access point, in the new session that routes again
# (flow/scripts/top_eco_access.tcl)
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
  source $::env(FLOW_SCRIPTS)/top_eco_access.tcl
  route_after_access_failure $message
} else {
  source $::env(FLOW_SCRIPTS)/top_eco_finish.tcl
}
