# usage: tclsh slvt_share.tcl NETLIST.v | openroad -exit -db DESIGN.odb slvt_share.tcl
set limit 35.0

proc flavor {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $master -> vt]} {
    return $vt
  }
  return ""
}

# cell masters
set masters {}
if {[info commands ord::get_db_block] ne "" && [ord::get_db_block] ne "NULL"} {
  set source [[ord::get_db_block] getName]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    # taps and fill are not logic
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    lappend masters $master
  }
} else {
  set source [lindex $argv 0]
  set file [open $source]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(\S+_ASAP7_75t_\S+)\s+\S+\s*\(} $line -> master]} {
      lappend masters $master
    }
  }
  close $file
}

# share
set count [dict create SL 0 L 0 R 0 SRAM 0]
foreach master $masters {
  set vt [flavor $master]
  if {$vt ne ""} {
    dict incr count $vt
  }
}
set total [tcl::mathop::+ {*}[dict values $count]]
if {$total == 0} {
  puts "slvt_share: no standard cells in $source"
  exit 1
}
set share [expr {100.0 * [dict get $count SL] / $total}]
puts [format "slvt_share: %s: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%, limit %.0f%%)" \
  $source $total [dict get $count L] [dict get $count R] [dict get $count SL] $share $limit]
if {$share > $limit} {
  puts "slvt_share: FAIL, the SLVT share is over the limit"
  exit 1
}
exit 0
