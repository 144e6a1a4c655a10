# times the whole engine flat, each partition instance linked from its own netlist and parasitics
# usage: MODE=func CORNER=slow VIEWS=dir OUT=dir sta -no_init -exit scripts/flat_timing.tcl (VIEWS holds LEVEL.v and LEVEL.spef)

set root [file normalize [file join [file dirname [info script]] ..]]
set mode $::env(MODE)
set corner $::env(CORNER)
set views $::env(VIEWS)
set out $::env(OUT)
file mkdir $out
set stem $out/${mode}_$corner
file delete -force $stem.txt $stem.arrivals $stem.rpt $stem.annotation

set failures 0
set summary [open $stem.txt w]
proc verdict {ok text} {
  global failures summary
  set line [format "%-5s %s" [expr {$ok ? "pass" : "FAIL"}] $text]
  puts $line
  puts $summary $line
  flush $summary
  if {!$ok} {
    incr failures
  }
}
proc finish {} {
  global failures summary mode corner
  puts $summary "flat timing $mode $corner: [expr {$failures ? "$failures failed" : "all passed"}]"
  close $summary
  exit [expr {$failures ? 1 : 0}]
}

# planned instances of the hardened partitions
set partitions {
  u_tile0 ssa_tile
  u_tile1 ssa_tile
  u_tile2 ssa_tile
  u_tile3 ssa_tile
  u_merge ssa_merge
}
foreach level {ssa_top ssa_tile ssa_merge} {
  foreach kind {v spef} {
    if {![file readable $views/$level.$kind]} {
      verdict 0 "$views/$level.$kind is missing"
    }
  }
}
if {$failures} {
  finish
}

# libraries of the corner: LVT, RVT and SLVT cells, and the memories, which have one typical view
set process [dict get {slow SS fast FF} $corner]
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $library/asap7sc7p5t_[format $group $vt $process]
  }
}
foreach memory {fakeram7_256x32 fakeram7_64x28 fakeregfile_128x64} {
  read_liberty $library/$memory.lib
}

# netlists
# no view of a partition is read, so each partition instance links to that partition's own netlist
foreach level {ssa_tile ssa_merge ssa_top} {
  read_verilog $views/$level.v
}
link_design ssa_top

foreach {name level} $partitions {
  set cell [get_cells -quiet $name]
  if {![llength $cell]} {
    verdict 0 "$name is not in the top's netlist"
    continue
  }
  set linked [expr {[get_property $cell ref_name] eq $level && [get_property $cell is_hierarchical]}]
  verdict $linked "$name links $level from its own netlist ([get_property $cell ref_name])"
}
foreach cell [get_cells *] {
  set reference [get_property $cell ref_name]
  if {$reference in {ssa_tile ssa_merge} && ![dict exists $partitions [get_full_name $cell]]} {
    verdict 0 "[get_full_name $cell] ($reference) is not a planned partition instance"
  }
}

# parasitics: the top's own at the top, each partition's under each of its instances
proc read_parasitics {} {
  global views partitions
  if {[catch {read_spef $views/ssa_top.spef} message]} {
    verdict 0 "ssa_top.spef not read: $message"
  }
  foreach {name level} $partitions {
    if {[catch {read_spef -path $name $views/$level.spef} message]} {
      verdict 0 "$level.spef not read for $name: $message"
    }
  }
}
read_parasitics

# parasitic annotation
# drivers without loads (unread inputs, the tree's dummy loads) have no wire to extract and are left out
proc loaded {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return 1
  }
  set pins [$pin connected_pin_iterator]
  set loads 0
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} {
      incr loads
    }
  }
  $pins finish
  return $loads
}
proc check_annotation {when} {
  global stem
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set handle [open $stem.annotation w]
  puts $handle $annotation
  close $handle
  set found [dict create]
  set listed [dict create whole 0 partial 0]
  set counts [dict create whole 0 partial 0]
  set missing {}
  set unloaded 0
  set section ""
  set unparsed ""
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
      set section whole
      dict set found $section $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
      set section partial
      dict set found $section $count
    } elseif {[regexp {^  \S+$} $line] && $section eq "partial"} {
      continue
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
      dict incr listed $section
      if {[loaded $name]} {
        dict incr counts $section
        lappend missing $name
      } else {
        incr unloaded
      }
    } elseif {[string trim $line] ne "" && $unparsed eq ""} {
      set unparsed $line
    }
  }
  foreach section {whole partial} {
    if {![dict exists $found $section] || [dict get $found $section] != [dict get $listed $section]} {
      set unparsed "$section: [expr {[dict exists $found $section] ? [dict get $found $section] : "no"}] found, [dict get $listed $section] listed"
    }
  }
  if {$unparsed ne ""} {
    verdict 0 "parasitic annotation report not parsed at '$unparsed', see $stem.annotation"
    return {-1 -1}
  }
  set unannotated [dict get $counts whole]
  set partial [dict get $counts partial]
  if {$unannotated == 0 && $partial == 0} {
    verdict 1 "every loaded driver annotated $when ($unloaded drivers without loads left out)"
  } else {
    verdict 0 "$unannotated loaded drivers not annotated $when, $partial partly: [lrange $missing 0 4]"
  }
  return [list $unannotated $partial]
}

# timing on missing parasitics means nothing, so the session stops there and leaves the clock check the reason
proc stop_unless_annotated {when} {
  global stem unannotated partial
  lassign [check_annotation $when] unannotated partial
  if {$unannotated != 0 || $partial != 0} {
    set arrivals [open $stem.arrivals w]
    puts $arrivals "# unannotated $unannotated partial $partial"
    close $arrivals
    finish
  }
}
stop_unless_annotated "as read"

# constraints of the mode against the built tree
set ::clock_tree_built 1
source $root/constraints/ssa_top/$mode.sdc

# the top's SDC sees only its own activation banks, so the partitions' memories, which
# also have a typical view only, get the same 10% derate here
foreach memory {fakeram7_256x32 fakeram7_64x28 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$memory]
}

# OpenSTA passes no edge through a clock gate whose test enable is held at 1, which would leave
# the gated flops untimed in shift mode, so the case analysis moves from scan_en to the scan flops
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
  verdict [expr {[llength $enables] > 0}] "[llength $enables] scan flop enables held at 1"
  set_case_analysis 1 $enables
}
set_propagated_clock [all_clocks]

# set_load on the outputs is timed wrongly until the parasitics are read again. The partitions' parasitics
# are read again too, because the top's alone would come loose from them at every partition pin, which
# then sees no wire delay from the top
read_parasitics
stop_unless_annotated "with the constraints"

# setup and hold
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
verdict [expr {$setup_wns >= 0}] [format "setup wns %.1f ps, tns %.1f ps" $setup_wns $setup_tns]
verdict [expr {$hold_wns >= 0}] [format "hold wns %.1f ps, tns %.1f ps" $hold_wns $hold_tns]

# worst paths
foreach {delay check} {max setup min hold} {
  foreach path [lrange [find_timing_paths -path_delay $delay -group_path_count 3 -sort_by_slack] 0 2] {
    set line [format "  %s slack %.1f ps from %s to %s" $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $line
    puts $summary $line
  }
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $stem.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $stem.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $stem.rpt

# endpoints that no path reaches, such as the first scan flop of each chain in functional mode
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
set handle [open $stem.rpt a]
puts $handle $unconstrained
close $handle
if {![regexp {There (?:are|is) (\d+) unconstrained endpoint} $unconstrained -> count]} {
  set count [expr {[string trim $unconstrained] eq "" ? 0 : "an uncounted number of"}]
}
puts "note  $count unconstrained endpoints, listed in $stem.rpt"
puts $summary "note  $count unconstrained endpoints, listed in $stem.rpt"

# clock arrivals at every register and memory clock pin, for the insertion and skew check
# each source port's own arrival is taken off, so the figures count from the port
set arrivals [open $stem.arrivals.tmp w]
puts $arrivals "# unannotated $unannotated partial $partial"
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    puts $arrivals [format "# source %s %s %.2f %.2f" [get_name $clock] [get_full_name $source] \
      [get_property $source arrival_max_rise] [get_property $source arrival_min_rise]]
  }
}
# a memory's write clock has no clock-to-output arc, so memories give all their clock pins
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sinks $pin flop
  }
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property [$pin liberty_port] is_clock]} {
      lappend sinks $pin memory
    }
  }
}
foreach {pin kind} $sinks {
  set name [get_full_name $pin]
  set owner top
  foreach {instance level} $partitions {
    if {[string first $instance/ $name] == 0} {
      set owner $instance
    }
  }
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  puts $arrivals [format "%s %s %s %s %s %s" [expr {[llength $clocks] ? [join $clocks ,] : "none"}] $owner $kind $name \
    [expr {$late eq "" ? "none" : $late}] [expr {$early eq "" ? "none" : $early}]]
}
close $arrivals
file rename -force $stem.arrivals.tmp $stem.arrivals

finish
