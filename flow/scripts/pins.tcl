# bits of a port, lowest index first
proc bus {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      lappend bits [list 0 $port]
    } elseif {[regexp {^(.*)\[(\d+)\]$} $port -> base index] && $base eq $name} {
      lappend bits [list $index $port]
    }
  }
  if {![llength $bits]} {
    error "no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# spread ports evenly over a stretch of one edge, on the tracks of its pin layer;
# from and to count from the west end of a north or south edge, and from the south end of an east or west edge
proc place_edge_pins {ports edge from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  if {$edge in {north south}} {
    set layer M5
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [$grid getGridX]
    set low [$die xMin]
    set high [$die xMax]
  } else {
    set layer M4
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [$grid getGridY]
    set low [$die yMin]
    set high [$die yMax]
  }
  set start [expr {$low + $from * ($high - $low)}]
  set end [expr {$low + $to * ($high - $low)}]
  set usable {}
  foreach track $tracks {
    if {$track >= $start && $track <= $end} {
      lappend usable $track
    }
  }
  set count [llength $ports]
  if {$count > [llength $usable]} {
    error "[llength $usable] tracks on the $edge edge between $from and $to for $count pins"
  }

  set step [expr {double([llength $usable]) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    set track [lindex $usable [expr {int(($i + 0.5) * $step)}]]
    set position [expr {double($track) / $dbu}]
    switch $edge {
      north {set location [list $position [expr {double([$die yMax]) / $dbu}]]}
      south {set location [list $position [expr {double([$die yMin]) / $dbu}]]}
      east {set location [list [expr {double([$die xMax]) / $dbu}] $position]}
      west {set location [list [expr {double([$die xMin]) / $dbu}] $position]}
    }
    place_pin -pin_name [lindex $ports $i] -layer $layer -location $location -force_to_die_boundary
  }
}
