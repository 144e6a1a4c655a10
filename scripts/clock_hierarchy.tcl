# insertion delay and skew of core_clk across the hierarchy, from the functional clock arrivals of flat_timing.tcl
# usage: OUT=dir [INSERTION_LIMIT=ps] [SKEW_LIMIT=ps] tclsh scripts/clock_hierarchy.tcl

set out $::env(OUT)
set corners {slow fast}
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 595.0}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 100.0}]
set owners {u_tile0 u_tile1 u_tile2 u_tile3 u_merge top}
set failures 0

proc verdict {ok text} {
  global failures
  puts [format "%-5s %s" [expr {$ok ? "pass" : "FAIL"}] $text]
  if {!$ok} {
    incr failures
  }
}

# min, max, mean and spread of a list
proc spread {values} {
  set values [lsort -real $values]
  set low [lindex $values 0]
  set high [lindex $values end]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] $low $high $mean [expr {$high - $low}]]
}

proc row {label values} {
  if {![llength $values]} {
    return [format "  %-16s %6d" $label 0]
  }
  lassign [spread $values] count low high mean width
  return [format "  %-16s %6d %8.1f %8.1f %8.1f %8.1f" $label $count $low $high $mean $width]
}

foreach corner $corners {
  set file $out/func_$corner.arrivals
  if {![file readable $file]} {
    verdict 0 "$corner: no clock arrivals in $file, which the functional flat timing writes"
    continue
  }

  # registers by clock, owner and kind
  # insertion counts from the clock's source port
  array unset insertion
  set sources {}
  set unclocked {}
  set unparsed 0
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {$line eq ""} {
      continue
    }
    if {[regexp {^# unannotated (-?\d+) partial (-?\d+)$} $line -> unannotated partial]} {
      continue
    }
    if {[regexp {^# source (\S+) (\S+) (\S+) (\S+)$} $line -> clock port late early]} {
      dict set sources $clock $late
      continue
    }
    if {![regexp {^(\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> clock owner kind pin late early]} {
      incr unparsed
      continue
    }
    if {$clock eq "none" || ![string is double -strict $late]} {
      lappend unclocked $pin
      continue
    }
    if {![dict exists $sources $clock]} {
      incr unparsed
      continue
    }
    lappend insertion($clock,$owner,$kind) [expr {$late - [dict get $sources $clock]}]
  }
  close $handle
  verdict [expr {[info exists unannotated] && $unannotated == 0 && $partial == 0}] \
    "$corner: arrivals from fully annotated parasitics"
  verdict [expr {$unparsed == 0}] "$corner: [expr {$unparsed ? "$unparsed lines" : "no line"}] of $file left unparsed"
  verdict [expr {![llength $unclocked]}] "$corner: [llength $unclocked] register clock pins reached by no clock [lrange $unclocked 0 3]"

  # core_clk by instance, late arrivals with the derates
  puts "$corner corner, core_clk insertion from the port (ps, late arrivals with derates)"
  puts [format "  %-16s %6s %8s %8s %8s %8s" instance count min max mean skew]
  set flops {}
  set memories {}
  foreach owner $owners {
    foreach kind {flop memory} {
      if {![info exists insertion(core_clk,$owner,$kind)]} {
        set insertion(core_clk,$owner,$kind) {}
      }
    }
    puts [row "$owner flops" $insertion(core_clk,$owner,flop)]
    if {[llength $insertion(core_clk,$owner,memory)]} {
      puts [row "$owner memories" $insertion(core_clk,$owner,memory)]
    }
    lappend flops {*}$insertion(core_clk,$owner,flop)
    lappend memories {*}$insertion(core_clk,$owner,memory)
  }
  puts [row "all flops" $flops]
  puts [row "all memories" $memories]

  # cfg_clk, which has no limit of its own
  foreach key [lsort [array names insertion cfg_clk,*]] {
    lassign [split $key ,] clock owner kind
    puts [row "cfg_clk $kind" $insertion($key)]
  }

  if {![llength $flops]} {
    verdict 0 "$corner: no core_clk flop has an arrival"
    continue
  }
  lassign [spread $flops] count low high mean width
  verdict [expr {$high <= $insertion_limit}] [format "%s: insertion to %d flops up to %.1f ps, %s the limit of %.1f" \
    $corner $count $high [expr {$high <= $insertion_limit ? "within" : "over"}] $insertion_limit]
  verdict [expr {$width <= $skew_limit}] [format "%s: skew %.1f ps across %d flops (%.1f to %.1f), %s the limit of %.1f" \
    $corner $width $count $low $high [expr {$width <= $skew_limit ? "within" : "over"}] $skew_limit]
  if {[llength $memories]} {
    lassign [spread $memories] count low high mean width
    verdict [expr {$high <= $insertion_limit}] [format "%s: insertion to %d memory clock pins up to %.1f ps, %s the limit of %.1f" \
      $corner $count $high [expr {$high <= $insertion_limit ? "within" : "over"}] $insertion_limit]
  } else {
    verdict 0 "$corner: no memory clock pin has an arrival"
  }
  unset -nocomplain unannotated partial
}

if {$failures} {
  puts "clock check across the hierarchy: $failures failed"
  exit 1
}
puts "clock check across the hierarchy: all passed"
