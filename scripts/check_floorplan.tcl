# holds a placed level and its flow settings to the floorplan and scan targets
# usage: LEVEL=ssa_tile ODB=build/ssa_tile/.../3_place.odb openroad -exit -no_init scripts/check_floorplan.tcl

set level $::env(LEVEL)
set odb_file $::env(ODB)
set root [file normalize [file join [file dirname [info script]] ..]]

# targets of the specification, by level
# utilization: planned value and the widest step a run may take from it (points)
set targets(ssa_tile) {
  utilization {50.0 4.0 54.0}
  routing {M2 M6}
  supply_layer M6
  chains 4
  sides {
    north {rst scan_en scan_in* scan_out* wr_* pf_* act_*}
    east {out_*}
    south {core_clk}
  }
}
set targets(ssa_merge) {
  utilization {46.0 4.0 50.0}
  routing {M2 M6}
  supply_layer M6
  chains 4
  sides {
    west {in_* core_clk}
    east {drain_valid drain_ready drain_last drain_data*}
    south {rst scan_en scan_in* scan_out* drain_start drain_busy sweep_busy pass_done err_*}
  }
}
if {![info exists targets($level)]} {
  puts "FAIL no floorplan targets for $level"
  exit 1
}
set target $targets($level)
set failures 0

proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

# flow settings, the level's file over the common one
proc read_settings {files} {
  set settings {}
  foreach file $files {
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
      }
    }
    close $handle
  }
  return $settings
}
set settings [read_settings [list $root/flow/common.mk $root/flow/$level/config.mk]]

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    verdict 0 "flow setting $name is missing"
    return ""
  }
  return [dict get $settings $name]
}

read_db $odb_file
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc um {value} {
  global units
  return [expr {double($value) / $units}]
}

# routing layers
lassign [dict get $target routing] bottom top
verdict [expr {[setting MIN_ROUTING_LAYER] eq $bottom}] "lowest routing layer [setting MIN_ROUTING_LAYER], planned $bottom"
verdict [expr {[setting MAX_ROUTING_LAYER] eq $top}] "highest routing layer [setting MAX_ROUTING_LAYER], planned $top"

# supply pins
set supply_layer [dict get $target supply_layer]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  if {$net ne "NULL"} {
    foreach term [$net getBTerms] {
      foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set layers [lsort -unique $layers]
  verdict [expr {$layers eq [list $supply_layer]}] "$net_name pins on [join $layers {, }], planned $supply_layer"
}

# utilization over the core: cells, taps and macros
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$inst isPlaced]} {
    verdict 0 "[$inst getName] is not placed"
  }
  incr placed_cells
}
set utilization [expr {100.0 * $used / $core_area}]
lassign [dict get $target utilization] planned step ceiling
verdict [expr {abs($utilization - $planned) <= $step && $utilization <= $ceiling}] \
  [format "utilization %.1f%% over a core of %.0f um2, planned %.1f%% (within %.1f points, at most %.1f%%)" \
    $utilization $core_area $planned $step $ceiling]

# macros: inside the core, keep-out halos free of cells, pins facing the core
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
# distance from a macro's edge to the core edge or the next macro in one direction
proc free_run {box direction others} {
  global core
  switch $direction {
    east { set run [expr {[$core xMax] - [$box xMax]}] }
    west { set run [expr {[$box xMin] - [$core xMin]}] }
    north { set run [expr {[$core yMax] - [$box yMax]}] }
    south { set run [expr {[$box yMin] - [$core yMin]}] }
  }
  foreach other $others {
    set next [$other getBBox]
    if {$direction in {east west}} {
      if {[$next yMax] <= [$box yMin] || [$next yMin] >= [$box yMax]} {
        continue
      }
      set gap [expr {$direction eq "east" ? [$next xMin] - [$box xMax] : [$box xMin] - [$next xMax]}]
    } else {
      if {[$next xMax] <= [$box xMin] || [$next xMin] >= [$box xMax]} {
        continue
      }
      set gap [expr {$direction eq "north" ? [$next yMin] - [$box yMax] : [$box yMin] - [$next yMax]}]
    }
    if {$gap >= 0 && $gap < $run} {
      set run $gap
    }
  }
  return $run
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict [expr {[llength $macros] > 0}] "[llength $macros] macros placed"
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  verdict $inside "$name inside the core"

  # signal pin edge, from the pins' centre against the macro's centre
  set pin_x 0.0
  set pin_y 0.0
  set count 0
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    incr count
  }
  set pin_x [expr {$pin_x / $count - ([$box xMin] + [$box xMax]) / 2.0}]
  set pin_y [expr {$pin_y / $count - ([$box yMin] + [$box yMax]) / 2.0}]
  if {abs($pin_x) > abs($pin_y)} {
    set facing [expr {$pin_x > 0 ? "east" : "west"}]
  } else {
    set facing [expr {$pin_y > 0 ? "north" : "south"}]
  }
  set room [um [free_run $box $facing $macros]]
  verdict [expr {$room >= 4.0}] [format "%s (%s) pins face %s with %.1f um of logic room, at least 4" $name [$macro getOrient] $facing $room]

  set keep_x0 [expr {[$box xMin] - int($halo_x * $units) + 1}]
  set keep_y0 [expr {[$box yMin] - int($halo_y * $units) + 1}]
  set keep_x1 [expr {[$box xMax] + int($halo_x * $units) - 1}]
  set keep_y1 [expr {[$box yMax] + int($halo_y * $units) - 1}]
  set intruders 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $keep_x0 && [$cell xMin] < $keep_x1 && [$cell yMax] > $keep_y0 && [$cell yMin] < $keep_y1} {
      incr intruders
    }
  }
  verdict [expr {$intruders == 0}] "$name keep-out of $halo_x x $halo_y um holds $intruders cells"
}

# pin sides
set die [$block getDieArea]
proc pin_edge {term} {
  global die
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] <= [$die xMin]} { return west }
      if {[$box xMax] >= [$die xMax]} { return east }
      if {[$box yMin] <= [$die yMin]} { return south }
      if {[$box yMax] >= [$die yMax]} { return north }
    }
  }
  return none
}
set misplaced {}
set unplanned {}
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  set planned ""
  dict for {side patterns} [dict get $target sides] {
    foreach pattern $patterns {
      if {[string match $pattern $name] || [string match $pattern [regsub {\[.*} $name ""]]} {
        set planned $side
      }
    }
  }
  if {$planned eq ""} {
    lappend unplanned $name
  } elseif {[pin_edge $term] ne $planned} {
    lappend misplaced "$name on [pin_edge $term], planned $planned"
  }
}
verdict [expr {![llength $unplanned]}] "every port has a planned side [lrange $unplanned 0 4]"
verdict [expr {![llength $misplaced]}] "every port on its planned side [lrange $misplaced 0 4]"

# scan chains: scan_in[i] through scan flops to scan_out[i], each flop once, one clock
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc clock_root {inst} {
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_inst $net]
    if {$driver eq ""} {
      return none
    }
    set input ""
    foreach name {CLK A} {
      set iterm [$driver findITerm $name]
      if {$iterm ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq ""} {
      return none
    }
    set net [$input getNet]
  }
  return none
}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_flops [$inst getName]
  }
}
set chains [dict get $target chains]
verdict [expr {[setting SCAN_CHAINS] == $chains}] "flow stitches [setting SCAN_CHAINS] chains, planned $chains"
set stitched 0
set seen [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  if {$out_term eq "NULL" || $in_term eq "NULL"} {
    verdict 0 "chain $chain has no scan_in or scan_out port"
    continue
  }
  set in_net [$in_term getNet]
  set net [$out_term getNet]
  set length 0
  set clocks {}
  set broken ""
  while {$net ne $in_net} {
    set flop [driver_inst $net]
    while {$flop ne "" && ![string match SDF* [[$flop getMaster] getName]]} {
      set input [$flop findITerm A]
      if {$input eq "NULL"} {
        set broken "at [$flop getName]"
        set flop ""
        break
      }
      set net [$input getNet]
      if {$net eq $in_net} {
        break
      }
      set flop [driver_inst $net]
    }
    if {$net eq $in_net} {
      break
    }
    if {$flop eq ""} {
      if {$broken eq ""} {
        set broken "at net [$net getName]"
      }
      break
    }
    if {[dict exists $seen [$flop getName]]} {
      set broken "loops at [$flop getName]"
      break
    }
    dict set seen [$flop getName] $chain
    lappend clocks [clock_root $flop]
    incr length
    set net [[$flop findITerm SI] getNet]
  }
  set clocks [lsort -unique $clocks]
  verdict [expr {$broken eq "" && $length > 0}] "chain $chain: $length flops from scan_in\[$chain\] to scan_out\[$chain\] $broken"
  verdict [expr {[llength $clocks] == 1 && [lindex $clocks 0] ne "none"}] "chain $chain in one clock domain ([join $clocks {, }])"
  incr stitched $length
}
verdict [expr {$stitched == [llength $scan_flops]}] "$stitched of [llength $scan_flops] scan flops on the chains"

set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DHL* $master]} {
    lappend plain [$inst getName]
  }
}
verdict [expr {![llength $plain]}] "[llength $plain] flops left without scan [lrange $plain 0 3]"

if {$failures} {
  puts "floorplan check of $level: $failures failed"
  exit 1
}
puts "floorplan check of $level: all passed"
