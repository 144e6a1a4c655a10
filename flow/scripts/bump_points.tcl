# source points for the top's drop analysis, printed as signoff's [power] sources: bump sites on a
# 50 um grid for each rail, VSS half a pitch from VDD in both directions; each bump is a 16 um pad
# that joins the M9 straps of its rail beneath it, at the pad's edges and its centre
set block [ord::get_db_block]
set pitch 50.0
set pad 16.0
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]

proc straps {net_name} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      lappend boxes [lmap value [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] {ord::dbu_to_microns $value}]
    }
  }
  return $boxes
}

foreach {net offset} {VDD 0.25 VSS 0.75} {
  set boxes [straps $net]
  if {![llength $boxes]} {
    error "no M9 straps on $net"
  }
  set points {}
  for {set y [expr {$offset * $pitch}]} {$y < $height} {set y [expr {$y + $pitch}]} {
    for {set x [expr {$offset * $pitch}]} {$x < $width} {set x [expr {$x + $pitch}]} {
      set joined 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        # upright straps, met by the pad across their width
        if {$x1 < $x - $pad / 2 || $x0 > $x + $pad / 2 || $y1 < $y - $pad / 2 || $y0 > $y + $pad / 2} continue
        set centre [expr {($x0 + $x1) / 2.0}]
        foreach along [list [expr {$y - $pad / 2}] $y [expr {$y + $pad / 2}]] {
          set along [expr {min(max($along, $y0), $y1)}]
          lappend points [format {["M9", %.3f, %.3f]} $centre $along]
        }
        incr joined
      }
      if {!$joined} {
        error "no $net strap under the bump at $x $y"
      }
    }
  }
  # one point a line, since the tool's output splits lines of several kilobytes
  puts "sources.$net = \["
  foreach point [lsort -unique -dictionary $points] {
    puts "  $point,"
  }
  puts "\]"
}
