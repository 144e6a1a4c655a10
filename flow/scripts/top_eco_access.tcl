# the router stops (DRT-1231) on a pin for which it found no access point. This happened on a
# flop that the change did not move, in the first build of the drop's top, after the change had
# placed new cells in its row. The pin's cell moves to the nearest free place off its own, its nets lose
# their wires, and a new session routes the top (flow/scripts/top_eco_reroute.tcl), since the
# router of this one keeps its own copy of the design. At most three rounds; any other error
# stands. The error's text names the pin in the log only

# pins named by DRT-1231 in a log
proc access_failures {log} {
  set file [open $log]
  set text [read $file]
  close $file
  return [lsort -unique [lmap {match pin} \
    [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {set pin}]]
}

# moves a cell to the nearest free place off its own, every other cell held where it is; returns
# the new place
proc move_off {inst} {
  set block [ord::get_db_block]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  lassign [$inst getLocation] x0 y0
  set held {}
  foreach other [$block getInsts] {
    if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
      $other setPlacementStatus LOCKED
      lappend held $other
    }
  }
  # a fixed copy of the cell holds the place that it leaves while the legalizer moves it
  set holder [odb::dbInst_create $block [$inst getMaster] eco_access_holder]
  $holder setOrient [$inst getOrient]
  $holder setLocation $x0 $y0
  $holder setPlacementStatus FIRM
  $inst setPlacementStatus PLACED
  set failed [catch {detailed_placement}]
  odb::dbInst_destroy $holder
  lassign [$inst getLocation] x y
  set moved [expr {!$failed && ($y != $y0 || abs($x - $x0) >= 2 * $site)}]
  foreach other $held {
    $other setPlacementStatus PLACED
  }
  if {!$moved} {
    $inst setLocation $x0 $y0
    utl::error FLW 938 "No free place near [$inst getName] for its pin's access."
  }
  return [format "from (%.3f, %.3f) to (%.3f, %.3f) um" {*}[lmap c [list $x0 $y0 $x $y] {
    expr {$c / double([$block getDbUnitsPerMicron])}}]]
}

proc route_after_access_failure {message} {
  global route_args
  set block [ord::get_db_block]
  set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  set cleared {}
  for {set round 1} {1} {incr round} {
    set pins {}
    foreach pin [access_failures $log] {
      if {$pin ni $cleared} {
        lappend pins $pin
      }
    }
    if {![string match *DRT-1231* $message] || $round > 3 || $pins eq {}} {
      utl::error FLW 939 "Routing of the change failed ($message), round $round."
    }
    foreach pin $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 940 "No cell for pin $pin."
      }
      set place [move_off $inst]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      lappend cleared $pin
      utl::info FLW 937 "Round $round: [$inst getName] moved $place, its nets to be routed again, after DRT-1231 on $pin."
    }
    set ::env(ECO_REROUTE_DB) $::env(RESULTS_DIR)/6_eco_reroute.odb
    set ::env(ECO_ROUTE_ARGS) $route_args
    write_db $::env(ECO_REROUTE_DB)
    set log $::env(LOG_DIR)/6_eco_reroute_$round.log
    if {![catch {exec openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) \
        $::env(FLOW_SCRIPTS)/top_eco_reroute.tcl >& $log}]} {
      utl::info FLW 941 "Routed again in a new session, round $round ($log)."
      return
    }
    set message [expr {[regexp {DRT-1231} [exec tail -n 5 $log]] ? "DRT-1231" : "see $log"}]
  }
}
