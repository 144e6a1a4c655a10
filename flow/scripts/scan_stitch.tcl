set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops in snake order, in bands of a few rows
set band [expr {int(5.0 * $dbu)}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend flops [list $row $key [$inst getName] $inst]
}
set flops [lsort -integer -index 1 [lsort -dictionary -index 2 $flops]]
# lsort is stable, so the row sort keeps the order within each row
set flops [lsort -integer -index 0 $flops]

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

# equal chains along the snake; SDFH has only QN, so every chain inverts at each flop
set chains $::env(SCAN_CHAINS)
set total [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set previous [port_net "scan_in\[$chain\]"]
  foreach flop [lrange $flops $first $last] {
    set inst [lindex $flop 3]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  drive_port "scan_out\[$chain\]" $previous
  utl::info FLW 902 "Scan chain $chain: [expr {$last - $first + 1}] flops."
}
