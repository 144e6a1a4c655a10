# deliberate test bug: the top's clock wire into u_tile3 is given 25 kohm in all, which clocks that tile late
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "build/hier_checks/6_final/views/ssa_top.spef"}]
set handle [open $spef]
set text [read $handle]
close $handle
if {![regexp {\*R_UNIT 1 (KOHM|OHM)} $text -> unit]} {
  error "$spef gives resistance neither in kohm nor in ohm"
}
set wanted [expr {$unit eq "KOHM" ? 25.0 : 25000.0}]

# the net whose connections name the tile's clock pin, by its name or by its name map entry
set pin "u_tile3:core_clk"
if {[regexp {\n\*(\d+) u_tile3\n} $text -> index]} {
  set pin "*$index:core_clk"
}
set output {}
set hit 0
foreach block [split [string map [list "\n*D_NET " "\x01*D_NET "] $text] "\x01"] {
  if {[string first "\n*I $pin " $block] >= 0} {
    set lines [split $block "\n"]
    set total 0.0
    set section ""
    foreach line $lines {
      if {[string match {\**} $line]} {
        set section $line
      } elseif {$section eq "*RES" && [regexp {^\d+ \S+ \S+ (\S+)\s*$} $line -> value]} {
        set total [expr {$total + $value}]
      }
    }
    if {$total <= 0} {
      error "no resistance read on the clock net into u_tile3"
    }
    set scale [expr {$wanted / $total}]
    set section ""
    set block [join [lmap line $lines {
      if {[string match {\**} $line]} {
        set section $line
      } elseif {$section eq "*RES" && [regexp {^(\d+ \S+ \S+) (\S+)\s*$} $line -> head value]} {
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
