set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock port that reaches a clock pin, through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# the drain band lies east of the merge. Over the merge the top has M7 only, which runs north to
# south, so a link between the drain band and the rest of the core goes round the merge's end,
# over 170 um from mid-height; a snake across the whole core made one such link in each band of
# rows (26 of them after placement, one of which global routing could not take round)
set drain_band ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ssa_merge"} {
    set drain_band [[$inst getBBox] xMax]
  }
}
if {$drain_band eq ""} {
  error "no ssa_merge instance to bound the drain band"
}

# scan flops of each clock in snake order, in bands of a few rows, west of the drain band; the
# band's flops follow from north to south, so that a chain enters the band once, round the
# merge's north end, and leaves it at the south end, the side of the scan ports
set band [expr {int(5.0 * $dbu)}]
set flops [dict create core_clk {} cfg_clk {}]
set east [dict create core_clk {} cfg_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $clock]} {
    error "scan flop [$inst getName] is clocked from '$clock'"
  }
  lassign [$inst getLocation] x y
  if {$x >= $drain_band} {
    dict lappend east $clock [list 0 [expr {-$y}] [$inst getName] $inst]
    continue
  }
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  dict lappend flops $clock [list $row $key [$inst getName] $inst]
}
dict for {clock list} $flops {
  set list [lsort -integer -index 1 [lsort -dictionary -index 2 $list]]
  set column [lsort -integer -index 1 [lsort -dictionary -index 2 [dict get $east $clock]]]
  dict set flops $clock [concat [lsort -integer -index 0 $list] $column]
  utl::info FLW 904 "Scan flops on $clock: [llength $list] west of the drain band, [llength $column] in it."
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $output connect $net
  }
  return $net
}

# the RTL ties scan_out low: drop the tie and drive the port from the last flop
proc drive_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set tied [$bterm getNet]
  if {$tied ne "NULL"} {
    $bterm disconnect
    if {![llength [$tied getBTerms]]} {
      foreach iterm [$tied getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]] && [llength [$tied getITerms]] == 1} {
          odb::dbInst_destroy $inst
        }
      }
      if {![llength [$tied getITerms]]} {
        odb::dbNet_destroy $tied
      }
    }
  }
  $bterm connect $net
}

# chains 20 to 22 share the core_clk flops along the snake, chain 23 takes the cfg_clk
# flops, so that no chain crosses a clock domain
set chains [list \
  20 core_clk 0 3 \
  21 core_clk 1 3 \
  22 core_clk 2 3 \
  23 cfg_clk 0 1]
foreach {chain clock part parts} $chains {
  set domain [dict get $flops $clock]
  set total [llength $domain]
  set first [expr {$part * $total / $parts}]
  set last [expr {($part + 1) * $total / $parts - 1}]
  set members [lrange $domain $first $last]

  # no chain ends on the first stage of a synchronizer, which would feed scan_out
  # with a value that may be metastable
  for {set index [expr {[llength $members] - 1}]} {$index > 0} {incr index -1} {
    if {![string match *_sync*stage1* [lindex $members $index 2]]} break
  }
  set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]

  set previous [port_net "scan_in\[$chain\]"]
  foreach flop $members {
    set inst [lindex $flop 3]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  drive_port "scan_out\[$chain\]" $previous
  utl::info FLW 903 "Scan chain $chain on $clock: [llength $members] flops, last [lindex $members end 2]."
}
