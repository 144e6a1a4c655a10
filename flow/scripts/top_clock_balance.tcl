# the partitions' registers, the memories and the top's registers meet at one latency
set block [ord::get_db_block]
set target $::env(CLOCK_TARGET_PS)
set window $::env(CLOCK_WINDOW_PS)
set clock_buffer [[ord::get_db] findMaster $::env(CLOCK_BALANCE_BUFFER)]
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/top_clock_procs.tcl

# the nets of the core clock's tree ahead of every clock gate, with the arrival at their driver's output;
# with a region's root as a limit, only the nets ahead of the regions' roots
proc tree_nets {{limit ""} {root ""}} {
  if {$root eq ""} {
    set root [[[ord::get_db_block] findBTerm core_clk] getNet]
  }
  set nets {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      if {$limit ne "" && [string match $limit [$inst getName]]} continue
      set output [$inst findITerm Y]
      set next [$output getNet]
      if {$next eq "NULL"} continue
      lappend nets [list $next $inst [arrival $output]]
      lappend queue $next
    }
  }
  return $nets
}

# the arrivals at the register clock pins below a net, through buffers and, if asked, clock gates
proc register_arrivals {net {through_gates 0}} {
  set times {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {$through_gates && [string match ICG* $master]} {
        lappend nets [[[$iterm getInst] findITerm GCLK] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        lappend times [arrival $iterm]
      }
    }
  }
  return $times
}

# regional roots
# each region's tree was built under a clock of its own; the root now joins the core clock's root net,
# and its registers' mean arrival behind it is the latency for which it is fed below
set region_latency {}
foreach clock [get_clocks -quiet clock_region_*] {
  set region [string range [get_name $clock] [string length clock_region_] end]
  delete_clock $clock
  [[$block findInst clkbuf_region_$region] findITerm A] connect [[$block findBTerm core_clk] getNet]
}
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {![string match clkbuf_region_* [$inst getName]]} continue
  set times [register_arrivals [[$inst findITerm Y] getNet] 1]
  set internal [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [arrival [$inst findITerm A]]}]
  dict set region_latency [$inst getName] $internal
  utl::info FLW 928 [format "%s: %d registers, %.0f ps behind its root." [$inst getName] [llength $times] $internal]
}

# clock gates
# a gate whose registers arrive late takes its clock one level up the tree, ahead of its leaf buffer
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set times [register_arrivals [[$inst findITerm GCLK] getNet]]
  if {![llength $times] || [tcl::mathfunc::max {*}$times] <= $target} continue
  set clock [$inst findITerm CLK]
  set leaf [[$clock getNet] getFirstDriverInst]
  if {$leaf eq "NULL" || ![string match BUF* [[$leaf getMaster] getName]]} continue
  # a region's gates stay behind its root
  if {[string match clkbuf_region_* [$leaf getName]]} continue
  set upper [[$leaf findITerm A] getNet]
  $clock disconnect
  $clock connect $upper
  utl::info FLW 924 "[$inst getName] clocked ahead of [$leaf getName]."
}
estimate_parasitics -placement

# partitions and memories
# their clock pins left the root before the tree was built; each block is now driven by a buffer at
# its pins, fed from the tree net whose arrival leaves room for the buffer and the block's own
# latency. a partition's is its view's, and a memory is clocked ahead of the registers by the lead
set latency {}
set terminals {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [string match fake* [[$inst getMaster] getName]]} continue
  dict set latency [$inst getName] [expr {[internal_latency [[$inst getMaster] getName]] + $::env(CLOCK_PARTITION_MARGIN_PS)}]
  dict set terminals [$inst getName] core_clk
}
foreach pin $::memory_clock_pins {
  lassign $pin name terminal
  dict set latency $name $::env(CLOCK_MEMORY_LEAD_PS)
  dict lappend terminals $name $terminal
}
set ::memory_clock_pins {}
dict for {name internal} $region_latency {
  dict set latency $name $internal
  dict set terminals $name A
}
set ::terminals $terminals
# a block's clock pins, by the names in terminals
proc clock_pins {name} {
  set inst [[ord::get_db_block] findInst $name]
  return [lmap terminal [dict get $::terminals $name] {$inst findITerm $terminal}]
}
# feeds a block's clock pins from the tree net whose arrival leaves room for a buffer and the
# block's internal latency before the target; the buffer is of the master that insert_delay uses
# (::clock_buffer), numbered by ::feed_count across calls
proc feed {name pins internal nets target} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set pin [lindex $pins 0]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set wanted [expr {$target - $internal - 40.0}]
  set best ""
  set nearest ""
  foreach entry $nets {
    lassign $entry net driver time
    lassign [location $driver] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / [$block getDbUnitsPerMicron]}]
    # about 0.6 ps a micron on the wire to the pin
    set score [expr {$wanted - $time - 0.6 * $distance}]
    if {$nearest eq "" || $score > $nearest_score} {
      set nearest $net
      set nearest_score $score
    }
    if {$time > $wanted || $score < 0} continue
    if {$best eq "" || $score < $best_score} {
      set best $net
      set best_score $score
    }
  }
  if {$best eq ""} {
    if {$nearest eq "" || ![string match clkbuf_region_* $name]} {
      utl::error FLW 921 "No tree net reaches $name early enough for [format %.0f $internal] ps inside it."
    }
    # a region may come late; the clock check across the hierarchy holds its latest registers to the limit
    set best $nearest
    utl::warn FLW 938 [format "No tree net reaches %s early enough for %.0f ps inside it: about %.0f ps late at 0.6 ps a micron." \
      $name $internal [expr {-$nearest_score}]]
  }
  # the buffer stands just outside the edge that holds the pin
  set outline [$inst getBBox]
  set gap 2000
  if {$pin_y <= [$outline yMin] + $gap} {
    set pin_y [expr {[$outline yMin] - $gap}]
  } elseif {$pin_y >= [$outline yMax] - $gap} {
    set pin_y [expr {[$outline yMax] + $gap}]
  } elseif {$pin_x <= [$outline xMin] + $gap} {
    set pin_x [expr {[$outline xMin] - $gap}]
  } else {
    set pin_x [expr {[$outline xMax] + $gap}]
  }
  set count [incr ::feed_count]
  set buffer [odb::dbInst_create $block $::clock_buffer clkbuf_partition_$count]
  set net [odb::dbNet_create $block clknet_partition_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 922 "$name fed from [$best getName] ([format %.0f [lindex [lsearch -inline -index 0 $nets $best] 2]] ps)."
}

# partitions and regions are fed ahead of the regions' roots, so that the delay of each region goes in
# above its root. A partition is fed from the tree builder's register tree (its root net is the core
# clock's net with _regs), whose buffers stand in the quad beside the partitions' pins, and never from
# the clock gates' tree: that tree's root stands at the drain port's gates on the east edge, behind
# the longest wires of the trunk. In run ssa_top_drop-route-1 the merge was fed from that root, about
# 90 um away, which the feed read at 262 ps; routed, the root's wire brought the merge's buffer its
# clock at 395 ps with a 233 ps slew, about 89 ps later than the placement estimate, while the
# register tree's nets came earlier routed than estimated
set ::clock_buffer $clock_buffer
set ::feed_count 0
set nets [tree_nets clkbuf_region_*]
set register_root [$block findNet "[[[$block findBTerm core_clk] getNet] getName]_regs"]
if {$register_root eq "NULL"} {
  utl::error FLW 945 "No register tree to feed the partitions from."
}
set register_driver [$register_root getFirstDriverInst]
set register_nets [concat [list [list $register_root $register_driver [arrival [$register_driver findITerm Y]]]] \
  [tree_nets clkbuf_region_* $register_root]]
dict for {name internal} $latency {
  if {[string match clkbuf_region_* $name]} {
    feed $name [clock_pins $name] $internal $nets $target
  } elseif {![string match fake* [[[$block findInst $name] getMaster] getName]]} {
    feed $name [clock_pins $name] $internal $register_nets $target
  }
}
global_connect
estimate_parasitics -placement

# delay where the tree is early
# sinks are register clock pins and the blocks' clock pins, each block counted with its own latency;
# a net all of whose sinks are early by more than a buffer's delay gets a buffer ahead of its loads,
# the highest such net first, then the leaf nets are trimmed into the window
set ::core_root [[[$block findBTerm core_clk] getNet] getName]
set step $::env(CLOCK_STEP_PS)
for {set round 1} {$round <= 10} {incr round} {
  set latest {}
  set nets {}
  foreach sink [clock_sinks $latency] {
    lassign $sink iterm time
    set net [$iterm getNet]
    while {$net ne "" && $net ne "NULL"} {
      set name [$net getName]
      if {![dict exists $latest $name] || [dict get $latest $name] < $time} {
        dict set latest $name $time
        dict set nets $name $net
      }
      set net [parent_net $net]
    }
  }
  set chosen {}
  dict for {name time} $latest {
    if {$target - $time < $step} continue
    set net [dict get $nets $name]
    set parent [parent_net $net]
    if {$parent ne "" && $parent ne "NULL" && $target - [dict get $latest [$parent getName]] >= $step} continue
    lappend chosen $net
  }
  set inserted 0
  foreach net $chosen {
    insert_delay $net delay_${round}_[incr inserted]
  }
  estimate_parasitics -placement
  utl::info FLW 923 "Clock delay round $round: $inserted buffers."
  if {!$inserted} break
}

# memories
# a memory that stands in a region is fed inside it, among the registers that write it, once the
# region's delay is in; one outside every region is fed from the tree ahead of the regions' roots.
# each region's nets and their arrivals are taken before the first memory is fed
set region_nets {}
foreach region [lsort -unique [dict values $::memory_regions]] {
  set region_root [[$block findInst clkbuf_region_$region] findITerm Y]
  dict set region_nets $region [concat [list [list [$region_root getNet] [$region_root getInst] [arrival $region_root]]] \
    [tree_nets "" [$region_root getNet]]]
}
set nets [tree_nets clkbuf_region_*]
dict for {name internal} $latency {
  if {![string match fake* [[[$block findInst $name] getMaster] getName]]} continue
  if {[dict exists $::memory_regions $name]} {
    feed $name [clock_pins $name] $internal [dict get $region_nets [dict get $::memory_regions $name]] $target
  } else {
    feed $name [clock_pins $name] $internal $nets $target
  }
}
global_connect
estimate_parasitics -placement

# leaf nets into the window
for {set round 1} {$round <= 4} {incr round} {
  # only the leaf's own sinks move behind the new buffer, so a block fed from the leaf keeps its time
  set leaves {}
  foreach sink [clock_sinks $latency] {
    dict lappend leaves [[[lindex $sink 0] getNet] getName] $sink
  }
  set inserted 0
  set late 0
  dict for {name sinks} $leaves {
    set times [lmap sink $sinks {lindex $sink 1}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$mean > $target} {
      incr late
    } elseif {$mean < $target - $window} {
      insert_delay [$block findNet $name] trim_${round}_[incr inserted] [lmap sink $sinks {lindex $sink 0}]
    }
  }
  estimate_parasitics -placement
  utl::info FLW 925 "Clock trim round $round: $inserted leaf buffers, $late leaves past $target ps."
  if {!$inserted} break
}
