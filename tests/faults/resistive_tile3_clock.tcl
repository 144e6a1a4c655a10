# deliberate test bug: the top's clock wire into u_tile3 is given 25 kohm in all, which clocks that tile late
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "build/hier_checks/6_final/views/ssa_top.spef"}]
set handle [open $spef]
set text [read $handle]
close $handle
if {![regexp {\*R_UNIT 1 KOHM} $text]} {
  error "$spef does not give resistance in kohm"
}

# the net whose connections name the tile's clock pin
set output {}
set hit 0
foreach block [split [string map [list "\n*D_NET " "\x01*D_NET "] $text] "\x01"] {
  if {[string first "\n*I u_tile3:core_clk " $block] >= 0} {
    set lines [split $block "\n"]
    set total 0.0
    set section ""
    foreach line $lines {
      if {[string match {\**} $line]} {
        set section $line
      } elseif {$section eq "*RES" && [regexp {^\d+ \S+ \S+ (\S+)$} $line -> value]} {
        set total [expr {$total + $value}]
      }
    }
    set scale [expr {25.0 / $total}]
    set section ""
    set block [join [lmap line $lines {
      if {[string match {\**} $line]} {
        set section $line
      } elseif {$section eq "*RES" && [regexp {^(\d+ \S+ \S+) (\S+)$} $line -> head value]} {
        set line "$head [expr {$value * $scale}]"
      }
      set line
    }] "\n"]
    incr hit
  }
  lappend output $block
}
if {$hit != 1} {
  error "found $hit clock nets into u_tile3"
}
set handle [open $spef w]
puts -nonewline $handle [join $output "\n"]
close $handle
