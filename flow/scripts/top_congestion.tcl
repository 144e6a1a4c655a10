# usage: REPORT=CHANNELS.txt HEATMAP=USAGE.csv openroad -exit -no_init -db 5_probe.odb top_congestion.tcl
set summary [open $::env(REPORT) w]
set block [ord::get_db_block]

# regions of the floorplan, from the placed partitions
proc box {inst} {
  set box [[[ord::get_db_block] findInst $inst] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign [box u_tile0] t0_west t0_south t0_east t0_north
lassign [box u_tile1] t1_west t1_south t1_east t1_north
lassign [box u_tile2] t2_west t2_south t2_east t2_north
lassign [box u_merge] m_west m_south m_east m_north
set core [$block getCoreArea]
set regions [list \
  "west band" [list [$core xMin] [$core yMin] $t0_west [$core yMax]] \
  "north strip" [list $t0_west $t0_north $m_west [$core yMax]] \
  "south strip" [list $t2_west [$core yMin] $m_west $t2_south] \
  "centre channel" [list $t0_west $t2_north $t1_east $t0_south] \
  "column channel" [list $t0_east $t2_south $t1_west $t0_north] \
  "merge channel" [list $t1_east [$core yMin] $m_west [$core yMax]] \
  "drain band" [list $m_east [$core yMin] [$core xMax] [$core yMax]]]

# nets across a cut of each channel; the centre channel east of the column channel
# should carry only the outputs of tile0 and tile2
proc crossing {x0 y0 x1 y1} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

# instance that drives a net, through repeaters
proc source_of {net} {
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
proc from_tiles {nets tiles} {
  set count 0
  foreach net $nets {
    if {[source_of $net] in $tiles} {
      incr count
    }
  }
  return $count
}

set dbu [$block getDbUnitsPerMicron]
set middle [expr {($t1_west + $t1_east) / 2}]
set at "at x [format %.1f [expr {double($middle) / $dbu}]]"
set nets [crossing $middle $t2_north [expr {$middle + 1}] $t0_south]
puts $summary "centre channel $at: [llength $nets] nets, [from_tiles $nets {u_tile0 u_tile2}] from tile0 and tile2 outputs,\
  [from_tiles $nets {u_tile1 u_tile3}] from tile1 and tile3 outputs"
set nets [crossing $middle $t0_north [expr {$middle + 1}] [$core yMax]]
puts $summary "north strip $at: [llength $nets] nets, [from_tiles $nets {u_tile0 u_tile2}] from tile0 and tile2 outputs"
set nets [crossing $middle [$core yMin] [expr {$middle + 1}] $t2_south]
puts $summary "south strip $at: [llength $nets] nets, [from_tiles $nets {u_tile0 u_tile2}] from tile0 and tile2 outputs"
set middle [expr {($t0_north + $t0_south) / 2}]
set nets [crossing $t0_east $middle $t1_west [expr {$middle + 1}]]
puts $summary "column channel at y [format %.1f [expr {double($middle) / $dbu}]]: [llength $nets] nets,\
  [from_tiles $nets {u_tile0 u_tile2}] from tile0 and tile2 outputs"
set middle [expr {($t0_west + $t0_east) / 2}]
set at "at x [format %.1f [expr {double($middle) / $dbu}]]"
set nets [crossing $middle $t0_north [expr {$middle + 1}] [$core yMax]]
puts $summary "north strip $at: [llength $nets] nets"
set nets [crossing $middle [$core yMin] [expr {$middle + 1}] $t2_south]
puts $summary "south strip $at: [llength $nets] nets"

# routed usage of each gcell, then the usage that blockages, the power grid and the
# adjustments leave without any net, so that only the signals' share is counted
set grid [$block getGCellGrid]
set columns [$grid getGridX]
set rows [$grid getGridY]
set layers [lmap name {M2 M3 M4 M5 M6 M7} {[ord::get_db_tech] findLayer $name}]
proc usage {} {
  global grid columns rows layers
  for {set i 0} {$i < [llength $columns] - 1} {incr i} {
    for {set j 0} {$j < [llength $rows] - 1} {incr j} {
      set found($i,$j) [lmap layer $layers {expr {int([$grid getUsage $layer $i $j])}}]
    }
  }
  return [array get found]
}
array set routed [usage]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    odb::dbNet_destroy $net
  }
}
source [file dirname [info script]]/top_fastroute.tcl
global_route -allow_congestion
array set blocked [usage]

# signal usage of the free tracks by layer and region, and for the picture the busier
# direction of each gcell
set heatmap [open $::env(HEATMAP) w]
puts $heatmap "x0,y0,x1,y1,usage"
for {set i 0} {$i < [llength $columns] - 1} {incr i} {
  set x0 [lindex $columns $i]
  set x1 [lindex $columns $i+1]
  for {set j 0} {$j < [llength $rows] - 1} {incr j} {
    set y0 [lindex $rows $j]
    set y1 [lindex $rows $j+1]
    set names {}
    dict for {name area} $regions {
      lassign $area west south east north
      if {$x0 >= $west && $x1 <= $east && $y0 >= $south && $y1 <= $north} {
        lappend names $name
      }
    }
    array set sum {HORIZONTAL,used 0 HORIZONTAL,free 0 VERTICAL,used 0 VERTICAL,free 0}
    foreach layer $layers usage $routed($i,$j) base $blocked($i,$j) {
      set capacity [expr {int([$grid getCapacity $layer $i $j])}]
      set free [expr {$capacity - $base}]
      set used [expr {$usage - $base}]
      set name [$layer getName]
      incr sum([$layer getDirection],free) $free
      incr sum([$layer getDirection],used) $used
      if {$usage > $capacity} {
        incr overflow($name)
      }
      foreach region $names {
        incr region_free($region,$name) $free
        incr region_used($region,$name) $used
        if {$usage > $capacity} {
          incr region_overflow($region,$name)
        }
      }
    }
    set busier 0.0
    foreach direction {HORIZONTAL VERTICAL} {
      if {$sum($direction,free) > 0} {
        set busier [expr {max($busier, double($sum($direction,used)) / $sum($direction,free))}]
      }
    }
    puts $heatmap [format "%.3f,%.3f,%.3f,%.3f,%.3f" [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
      [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] $busier]
  }
}
close $heatmap

puts $summary "\ngcells over capacity: [join [lmap layer $layers {format "%s %d" [$layer getName] \
  [expr {[info exists overflow([$layer getName])] ? $overflow([$layer getName]) : 0}]}] {, }]"
puts $summary "\nsignal usage of the free tracks by region, and gcells over capacity"
puts $summary [format "%-16s%s" region [join [lmap layer $layers {format %-14s [$layer getName]}] ""]]
set worst {0 none}
dict for {region area} $regions {
  set line [format "%-16s" $region]
  foreach layer $layers {
    set key $region,[$layer getName]
    if {![info exists region_free($key)] || $region_free($key) <= 0} {
      append line [format "%-14s" -]
      continue
    }
    set share [expr {100.0 * $region_used($key) / $region_free($key)}]
    set over [expr {[info exists region_overflow($key)] ? $region_overflow($key) : 0}]
    append line [format "%-14s" [format "%.1f%% %d" $share $over]]
    if {$share > [lindex $worst 0]} {
      set worst [list $share "$region [$layer getName]"]
    }
  }
  puts $summary $line
}
puts $summary [format "busiest: %s at %.1f%%" [lindex $worst 1] [lindex $worst 0]]
close $summary
puts [exec cat $::env(REPORT)]
