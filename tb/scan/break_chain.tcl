set block [ord::get_db_block]
set chain $::env(BREAK_CHAIN)
set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]

# walk back to the middle of the chain through its flops
set flops {}
set net $scan_out
while {$net ne "NULL"} {
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} break
  set inst [$driver getInst]
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    lappend flops $inst
    set net [[$inst findITerm SI] getNet]
  } elseif {[$inst findITerm A] ne "NULL"} {
    set net [[$inst findITerm A] getNet]
  } else {
    break
  }
}
if {![llength $flops]} {
  utl::error FLW 991 "Chain $chain has no flop of [$block getName] next to scan_out."
}
set victim [lindex $flops [expr {[llength $flops] / 2}]]

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] "scan_break_tie"]
set low [odb::dbNet_create $block "scan_break_low"]
[$tie findITerm L] connect $low
[$victim findITerm SI] disconnect
[$victim findITerm SI] connect $low
utl::warn FLW 990 "Chain $chain is cut: [$victim getName]/SI is tied low, [llength $flops] flops seen from scan_out."

if {[info exists ::env(WRITE_ODB)]} {
  write_db $::env(WRITE_ODB)
}
