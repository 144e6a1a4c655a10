# slew repair on extracted wires, for the change stage of the routed top
# repair_design estimates no wire on a net that it changes (EST-0027), so on a long routed net it
# takes a small fix for enough. Here a short net over the target keeps its extracted parasitics
# while its driver is tried at each larger equivalent cell. A long net, or one that no driver
# mends, is split with a buffer halfway to each far load, which quarters the wire's part of the
# slew: a resized driver routes its net again, and on a long net the new route decides the slew
# (run ssa_top-route-3: drivers sized on their old routes left 17 merge pins at up to 472 ps)

set ::slew_buffers 0

# pins over their limit, which the caller lowers to the target for every pin
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      dict set pins $pin [list $limit $slew]
    } elseif {[regexp {VIOLATED} $line]} {
      utl::error FLW 950 "Unread line of the slew report: $line"
    }
  }
  return $pins
}

proc usable_cell {cell} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern [get_name $cell]]} {
      return 0
    }
  }
  return [expr {![string match *_SL [get_name $cell]]}]
}

# the worst excess over the target among pins, with the lower limit of a pin that had one
proc slew_excess {pins limits} {
  set worst -1e30
  foreach pin $pins {
    set limit $::slew_target
    set name [get_full_name $pin]
    if {[dict exists $limits $name]} {
      set limit [expr {min($limit, [lindex [dict get $limits $name] 0])}]
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew - $limit > $worst} {
      set worst [expr {$slew - $limit}]
    }
  }
  return $worst
}

# a driver sized up on its net's extracted parasitics: the smallest equivalent cell that brings
# the net and the driver's inputs within the target, or the original cell
proc size_driver {inst limits} {
  set cell [get_lib_cells -of_objects $inst]
  set output [get_pins -of_objects $inst -filter "direction==output"]
  if {[llength $output] != 1} {
    return 0
  }
  set net [get_nets -of_objects $output]
  set watch [concat [get_pins -of_objects $net] [get_pins -of_objects $inst -filter "direction==input"]]
  set area [get_property $cell area]
  set candidates {}
  foreach other [get_lib_cells */*] {
    if {[get_name $other] eq [get_name $cell] || ![usable_cell $other]} continue
    if {[get_property $other area] < $area || ![sta::equiv_cells $cell $other]} continue
    lappend candidates [list [get_property $other area] [get_name $other] $other]
  }
  foreach entry [lsort -real -index 0 [lsort -index 1 $candidates]] {
    replace_cell $inst [lindex $entry 2]
    if {[slew_excess $watch $limits] <= 0} {
      return 1
    }
  }
  replace_cell $inst $cell
  return 0
}

# the database's terminal of a pin or port that sta names
proc db_term {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    return [sta::sta_to_db_pin $pin]
  }
  set port [get_ports -quiet $name]
  if {$port ne ""} {
    return [sta::sta_to_db_port $port]
  }
  utl::error FLW 955 "No pin or port $name."
}

proc pin_location {pin} {
  set box [[db_term [get_full_name $pin]] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a point inside a partition or a memory moves to the nearest of its edges, two rows out, since the
# top's wires run in the channels around them
proc outside_blocks {x y} {
  set row [lindex [[ord::get_db_block] getRows] 0]
  set step [expr {2 * [[$row getSite] getHeight]}]
  for {set round 0} {$round < 4} {incr round} {
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
      set choices [list \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $step}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $step}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $step}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $step}]]]
      lassign [lindex [lsort -integer -index 0 $choices] 0] distance x y
      set moved 1
    }
    if {!$moved} break
  }
  return [list $x $y]
}

# loads over the target get a buffer of the given cell halfway from the driver, out of the
# partitions; loads within a reach of each other share one
proc split_net {net driver loads cell prefix} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $::env(ECO_SLEW_GROUP_UM)]
  lassign [pin_location $driver] dx dy
  set groups {}
  foreach load $loads {
    lassign [pin_location $load] x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] gx gy members
      if {abs($gx - $x) + abs($gy - $y) <= $reach} {
        lset groups $index [list $gx $gy [lappend members $load]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $load]]
    }
  }
  foreach group $groups {
    lassign $group gx gy members
    lassign [outside_blocks [expr {($dx + $gx) / 2}] [expr {($dy + $gy) / 2}]] mx my
    set x [ord::dbu_to_microns $mx]
    set y [ord::dbu_to_microns $my]
    set name ${prefix}_[incr ::slew_buffers]
    insert_buffer -buffer_cell $cell -net [get_full_name $net] \
      -load_pins [lmap pin $members {get_full_name $pin}] -location [list $x $y] -buffer_name $name
    utl::info FLW 951 "$name halfway from [get_full_name $driver] to [llength $members] load(s) at\
      ([format %.1f [ord::dbu_to_microns $gx]], [format %.1f [ord::dbu_to_microns $gy]])."
  }
}

# the farthest load from the driver, Manhattan, in database units
proc net_reach {driver net} {
  lassign [pin_location $driver] dx dy
  set reach 0
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    lassign [pin_location $load] x y
    set reach [expr {max($reach, abs($x - $dx) + abs($y - $dy))}]
  }
  return $reach
}

proc repair_slew_extracted {} {
  set reach [ord::microns_to_dbu $::env(ECO_SLEW_SIZE_UM)]
  set ::slew_target $::env(ECO_SLEW_TARGET_PS)
  set first $::slew_buffers
  set_max_transition $::slew_target [current_design]
  set violators [slew_violators]
  set before [dict size $violators]
  set sized 0
  set split 0
  set done {}
  dict for {name entry} $violators {
    # a port's net bears the port's name
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net eq ""} {
      utl::error FLW 954 "No net at the pin $name of the slew report."
    }
    set netname [get_full_name $net]
    if {$netname in $done} continue
    lappend done $netname
    # the clock was balanced above, and stays as it is
    set pins [get_pins -of_objects $net]
    if {[llength $pins] && [get_property [lindex $pins 0] is_clock]} {
      utl::warn FLW 956 "Clock net $netname over the slew target is left."
      continue
    }
    set driver [get_pins -of_objects $net -filter "direction==output"]
    set inst ""
    if {[llength $driver] == 1} {
      set inst [get_cells -of_objects $driver]
    } else {
      set driver [get_ports -of_objects $net -filter "direction==input"]
      if {[llength $driver] != 1} {
        utl::warn FLW 953 "Net $netname has no single driver; its slew is left."
        continue
      }
    }
    if {$inst ne "" && ![[[sta::sta_to_db_inst $inst] getMaster] isBlock] && [net_reach $driver $net] <= $reach} {
      if {[size_driver $inst $violators]} {
        incr sized
        continue
      }
    }
    set loads {}
    foreach load [concat [get_pins -of_objects $net -filter "direction==input"] \
        [get_ports -quiet -of_objects $net -filter "direction==output"]] {
      if {[slew_excess [list $load] $violators] > 0} {
        lappend loads $load
      }
    }
    if {[llength $loads]} {
      split_net $net $driver $loads $::env(ECO_SLEW_BUFFER) eco_slew
      incr split
    }
  }
  utl::info FLW 952 "Slew over [format %.0f $::slew_target] ps at $before pins: $sized drivers sized up,\
    $split nets split with [expr {$::slew_buffers - $first}] buffers."
}

# register clock pins over the clock target: their loads split off behind a clock buffer halfway
# from the leaf's driver. Sign-off holds clock pins to 60 ps at the typical corner, which this stage
# does not time; its slow corner reads about 5% higher (run ssa_top-route-7: a trim buffer 90 um
# from its one flop gave 91.3 ps here and 87.3 ps at TT). The blocks' clock pins keep their feed
proc repair_clock_slew {} {
  set target $::env(ECO_CLOCK_SLEW_TARGET_PS)
  set first $::slew_buffers
  set nets {}
  set over 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $target} continue
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      utl::warn FLW 958 "Block clock pin [get_full_name $pin] at [format %.1f $slew] ps is left."
      continue
    }
    incr over
    dict lappend nets [get_full_name [get_nets -of_objects $pin]] $pin
  }
  dict for {name loads} $nets {
    set net [get_nets $name]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      utl::error FLW 959 "Clock net $name has no single driver."
    }
    split_net $net $driver $loads $::env(CLOCK_BALANCE_BUFFER) eco_clock_slew
  }
  utl::info FLW 957 "Clock slew over [format %.0f $target] ps at $over register pins:\
    [dict size $nets] nets split with [expr {$::slew_buffers - $first}] buffers."
}
