# the router stops (DRT-1231) on a pin for which it found no access point, also on nets that the
# change did not touch: so the first build of the drop's top stopped on the scan input of a load
# unpack flop. The nets of the pin's cell then lose their wires, and a new session routes the top
# again (flow/scripts/top_eco_reroute.tcl), since a second route in this session reuses the
# router's copy of the design from the first. At most three rounds; any other error stands. The
# error's text names the pin in the log only

# pins named by DRT-1231 in a log
proc access_failures {log} {
  set file [open $log]
  set text [read $file]
  close $file
  return [lsort -unique [lmap {match pin} \
    [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {set pin}]]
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
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      lappend cleared $pin
      utl::info FLW 937 "Round $round: the nets of [$inst getName] to be routed again, after DRT-1231 on $pin."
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
