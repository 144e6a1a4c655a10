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
# the top also places its partitions (master, orientation, row, column), holds every channel
# next to them to at most 12 um, and traces chains through the partition instances
set targets(ssa_top) {
  utilization {45.0 4.0 49.0}
  routing {M2 M7}
  supply_layer M9
  chains 24
  sides {
    west {ld_*}
    south {core_clk core_rst_n cfg_* scan_en scan_in* scan_out*}
    east {dr_*}
  }
  southwest {core_clk core_rst_n cfg_*}
  partitions {
    u_tile0 {ssa_tile R0 north west}
    u_tile1 {ssa_tile R0 north east}
    u_tile2 {ssa_tile MX south west}
    u_tile3 {ssa_tile MX south east}
    u_merge {ssa_merge R0 centre east}
  }
  channel 12.0
  edge_channels {u_tile0 north u_tile1 north u_tile2 south u_tile3 south u_merge east}
  off_chains {u_reset_control/u_*_sync/catch*}
  chain_owners {
    u_tile0 {0 1 2 3}
    u_tile1 {4 5 6 7}
    u_tile2 {8 9 10 11}
    u_tile3 {12 13 14 15}
    u_merge {16 17 18 19}
    core_clk {20 21 22}
    cfg_clk {23}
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

proc finish {} {
  global failures level
  if {$failures} {
    puts "floorplan check of $level: $failures failed"
    exit 1
  }
  puts "floorplan check of $level: all passed"
  exit 0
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

# hardened partitions of the level
set core [$block getCoreArea]
set partitions [expr {[dict exists $target partitions] ? [dict get $target partitions] : {}}]
set partition_boxes [dict create]
dict for {name plan} $partitions {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    verdict 0 "partition $name is missing"
    continue
  }
  dict set partition_boxes $name [$inst getBBox]
}

# utilization over the core: cells, taps and macros
# at the top the partitions count at their own level, and the top's logic and activation banks are
# planned into the west band, from the core's west edge to the quad. The band counts only what is
# placed in it, because the strip feed and the drain port sit in the strips and the drain band.
set area [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set area_name "a core"
if {[dict size $partition_boxes]} {
  set quad_west [$core xMax]
  dict for {name box} $partition_boxes {
    set quad_west [expr {min($quad_west, [$box xMin])}]
  }
  lset area 2 $quad_west
  set area_name [format "the west band (%.1f um wide)" [um [expr {$quad_west - [$core xMin]}]]]
}
lassign $area area_x0 area_y0 area_x1 area_y1
set core_area [expr {[um [expr {$area_x1 - $area_x0}]] * [um [expr {$area_y1 - $area_y0}]]}]
set used 0.0
set outside 0.0
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [dict exists $partitions [$inst getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    verdict 0 "[$inst getName] is not placed"
  }
  incr placed_cells
  set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < $area_x0 || $x > $area_x1 || $y < $area_y0 || $y > $area_y1} {
    set outside [expr {$outside + $cell_area}]
    continue
  }
  set used [expr {$used + $cell_area}]
}
set utilization [expr {100.0 * $used / $core_area}]
lassign [dict get $target utilization] planned step ceiling
verdict [expr {abs($utilization - $planned) <= $step && $utilization <= $ceiling}] \
  [format "utilization %.1f%% over %s of %.0f um2, planned %.1f%% (within %.1f points, at most %.1f%%)%s" \
    $utilization $area_name $core_area $planned $step $ceiling \
    [expr {$outside > 0 ? [format ", with %.0f um2 of the level's cells outside it" $outside] : ""}]]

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
  # a partition's pin sides are frozen with its outline and are checked at its own level
  if {![dict exists $partitions $name]} {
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
  }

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

# partitions: master, orientation, rows and columns of the quad, the merge east of it
proc overlap {a b axis} {
  if {$axis eq "x"} {
    return [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
  }
  return [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
}
if {[dict size $partition_boxes]} {
  set rows [dict create]
  set columns [dict create]
  dict for {name plan} $partitions {
    if {![dict exists $partition_boxes $name]} {
      continue
    }
    lassign $plan master orientation row column
    set inst [$block findInst $name]
    verdict [expr {[[$inst getMaster] getName] eq $master && [$inst getOrient] eq $orientation}] \
      "$name is [[$inst getMaster] getName] in [$inst getOrient], planned $master in $orientation"
    dict lappend rows $row $name
    dict lappend columns $column $name
  }

  # each row and column of the quad lines up, north over south and west of east
  proc edges {names edge} {
    global partition_boxes
    set values {}
    foreach name $names {
      lappend values [[dict get $partition_boxes $name] $edge]
    }
    return $values
  }
  set quad {}
  foreach row {north south} {
    set names [expr {[dict exists $rows $row] ? [dict get $rows $row] : {}}]
    verdict [expr {[llength $names] && [llength [lsort -unique [edges $names yMin]]] == 1}] "$row row [join $names {, }] level"
    dict set quad $row $names
  }
  foreach column {west east} {
    set names {}
    foreach name [dict get $columns $column] {
      if {$name in [concat {*}[dict values $quad]]} {
        lappend names $name
      }
    }
    verdict [expr {[llength $names] && [llength [lsort -unique [edges $names xMin]]] == 1}] "$column column [join $names {, }] aligned"
    dict set quad $column $names
  }
  # the rest of the geometry needs the whole quad
  if {[llength [concat {*}[dict values $quad]]] != 8} {
    finish
  }
  set north_bottom [tcl::mathfunc::min {*}[edges [dict get $quad north] yMin]]
  set south_top [tcl::mathfunc::max {*}[edges [dict get $quad south] yMax]]
  verdict [expr {$north_bottom >= $south_top}] "north row above the south row"
  set west_east [tcl::mathfunc::max {*}[edges [dict get $quad west] xMax]]
  set east_west [tcl::mathfunc::min {*}[edges [dict get $quad east] xMin]]
  verdict [expr {$west_east <= $east_west}] "west column west of the east column"
  set quad_east [tcl::mathfunc::max {*}[edges [dict get $quad east] xMax]]

  # the merge takes the quad's outputs on its west edge, across from the centre channel
  foreach name [expr {[dict exists $rows centre] ? [dict get $rows centre] : {}}] {
    set box [dict get $partition_boxes $name]
    verdict [expr {[$box xMin] >= $quad_east}] "$name east of the quad"
    verdict [expr {[$box yMin] <= $south_top && [$box yMax] >= $north_bottom}] "$name across from the centre channel"
  }

  # channels between neighbouring partitions, with no other partition between them
  set limit [dict get $target channel]
  dict for {name box} $partition_boxes {
    dict for {other next} $partition_boxes {
      foreach {direction axis across} {east x y north y x} {
        set start [expr {$axis eq "x" ? [$box xMax] : [$box yMax]}]
        set end [expr {$axis eq "x" ? [$next xMin] : [$next yMin]}]
        if {$other eq $name || $end < $start || [overlap $box $next $across] <= 0} {
          continue
        }
        set between 0
        dict for {third middle} $partition_boxes {
          set low [expr {$axis eq "x" ? [$middle xMin] : [$middle yMin]}]
          set high [expr {$axis eq "x" ? [$middle xMax] : [$middle yMax]}]
          if {$low >= $start && $high <= $end && [overlap $middle $box $across] > 0 && [overlap $middle $next $across] > 0} {
            set between 1
          }
        }
        if {!$between} {
          set width [um [expr {$end - $start}]]
          verdict [expr {$width <= $limit}] [format "channel %s of %s to %s %.3f um, at most %.1f" $direction $name $other $width $limit]
        }
      }
    }
  }

  # strips and the drain band between a partition and the core edge
  foreach {name side} [dict get $target edge_channels] {
    if {![dict exists $partition_boxes $name]} {
      continue
    }
    set box [dict get $partition_boxes $name]
    switch $side {
      north { set width [um [expr {[$core yMax] - [$box yMax]}]] }
      south { set width [um [expr {[$box yMin] - [$core yMin]}]] }
      east { set width [um [expr {[$core xMax] - [$box xMax]}]] }
      west { set width [um [expr {[$box xMin] - [$core xMin]}]] }
    }
    verdict [expr {$width >= 0 && $width <= $limit}] [format "channel %s of %s to the core edge %.3f um, at most %.1f" $side $name $width $limit]
  }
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

# register port and clock entry under the west band
if {[dict exists $target southwest]} {
  set away {}
  foreach term [$block getBTerms] {
    set name [$term getName]
    foreach pattern [dict get $target southwest] {
      if {![string match $pattern $name] && ![string match $pattern [regsub {\[.*} $name ""]]} {
        continue
      }
      set box [$term getBBox]
      if {[pin_edge $term] ne "south" || [$box xMax] > $quad_west} {
        lappend away $name
      }
    }
  }
  verdict [expr {![llength $away]}] [format "register port and clock on the south edge under the west band, west of %.1f um %s" \
    [um $quad_west] [lrange $away 0 4]]
}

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
# chains of the level's own flops, each with its clock where one is planned, and chains
# that run through a partition instance
set chains [dict get $target chains]
set own {}
set clock_of [dict create]
set through [dict create]
if {[dict exists $target chain_owners]} {
  dict for {owner numbers} [dict get $target chain_owners] {
    foreach chain $numbers {
      if {[dict exists $partitions $owner]} {
        dict set through $chain [list $owner [lsearch $numbers $chain]]
      } else {
        lappend own $chain
        dict set clock_of $chain $owner
      }
    }
  }
} else {
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend own $chain
  }
}
set planned [lsort -integer [concat $own [dict keys $through]]]
verdict [expr {[llength $planned] == $chains && [lindex $planned 0] == 0 && [lindex $planned end] == $chains - 1}] \
  "$chains chains planned, each once ([llength $own] of the level's own)"
verdict [expr {[setting SCAN_CHAINS] == [llength $own]}] "flow stitches [setting SCAN_CHAINS] chains of the level's own, planned [llength $own]"
set stitched 0
set seen [dict create]
foreach chain [lsort -integer $own] {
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
  if {[dict exists $clock_of $chain]} {
    verdict [expr {$clocks eq [list [dict get $clock_of $chain]]}] "chain $chain on [join $clocks {, }], planned [dict get $clock_of $chain]"
  }
  incr stitched $length
}

# through a partition: scan_out[i] from the planned instance's scan_out pin, and its scan_in
# pin from scan_in[i], through buffers and inverters only
proc source_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list none [$net getName]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master] && ![string match HB* $master]} {
      return [list pin "[$inst getName]/[[$driver getMTerm] getName]"]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none [$net getName]]
}
dict for {chain place} $through {
  lassign $place instance index
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set inst [$block findInst $instance]
  if {$out_term eq "NULL" || $in_term eq "NULL" || $inst eq "NULL"} {
    verdict 0 "chain $chain has no scan_in or scan_out port, or no $instance"
    continue
  }
  set out_source [source_of [$out_term getNet]]
  set in_pin [$inst findITerm "scan_in\[$index\]"]
  set in_source [expr {$in_pin eq "NULL" || [$in_pin getNet] eq "NULL" ? {none unconnected} : [source_of [$in_pin getNet]]}]
  verdict [expr {$out_source eq [list pin "$instance/scan_out\[$index\]"] && $in_source eq [list port "scan_in\[$chain\]"]}] \
    "chain $chain through $instance chain $index: scan_out\[$chain\] from [lindex $out_source 1], $instance/scan_in\[$index\] from [lindex $in_source 1]"
}
verdict [expr {$stitched == [llength $scan_flops]}] "$stitched of [llength $scan_flops] scan flops on the chains"

set plain {}
set exempt [expr {[dict exists $target off_chains] ? [dict get $target off_chains] : {}}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master] && ![string match DHL* $master]} {
    continue
  }
  set allowed 0
  foreach pattern $exempt {
    if {[string match $pattern [$inst getName]]} {
      set allowed 1
    }
  }
  if {!$allowed} {
    lappend plain [$inst getName]
  }
}
verdict [expr {![llength $plain]}] "[llength $plain] flops left without scan [lrange $plain 0 3]"

finish
