source $::env(FLOW_SCRIPTS)/cts_setup.tcl

# partition clock pins
# the tree builder would put the partitions on a macro tree and delay every register of the top to
# match their latency; their pins leave the root here, and a buffer of their own feeds each after the tree
set block [ord::get_db_block]
set root [[$block findBTerm core_clk] getNet]
set partitions {}
foreach iterm [$root getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partitions [[$iterm getInst] getBBox]
    $iterm disconnect
  }
}

# clock gates at their registers
# the placer sees no clock net, so it draws each gate to the logic of its enable: the drain port's
# gates stood about 75 um south of their registers and the load unpacker's up to 50 um, and the
# gated clock then began on a long wire from a gate of the weakest drive. each gate moves to the
# middle of the registers that it clocks, where the tree builder starts their tree; the stage's
# detailed placement makes the place legal
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {!$count} continue
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  utl::info FLW 937 [format "%s moved %.1f um to the middle of its %d registers." [$inst getName] \
    [expr {(abs($sum_x / $count - $x) + abs($sum_y / $count - $y)) / double([$block getDbUnitsPerMicron])}] $count]
}

# regional roots
# with one tree over every register of the top, its root stands in the middle of the quad, and two
# registers of the west band share only the tree's first levels: the rest of their clock paths, about
# 350 ps at the slow corner, is derated apart by 10% and shows up as hold to repair. the registers of
# each region in CLOCK_REGIONS hang from a root buffer of their own, so that the tree builder gives
# the region a tree of its own, and the delay that brings the region to the partitions' latency goes
# in ahead of its root, where all its registers share it
set quad_west [tcl::mathfunc::min {*}[lmap box $partitions {$box xMin}]]
set quad_east [tcl::mathfunc::max {*}[lmap box $partitions {$box xMax}]]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
proc clock_region {inst bounds} {
  lassign $bounds quad_west quad_east middle
  lassign [$inst getLocation] x y
  if {$x < $quad_west} {
    return west
  } elseif {$x > $quad_east} {
    return east
  } elseif {$y > $middle} {
    return north
  }
  return south
}
set bounds [list $quad_west $quad_east $middle]
set regions {}
foreach iterm [$root getITerms] {
  if {![$iterm isInputSignal]} continue
  set region [clock_region [$iterm getInst] $bounds]
  if {$region in $::env(CLOCK_REGIONS)} {
    dict lappend regions $region $iterm
  }
}
# a memory that stands in a region is fed inside it after the tree (top_clock_balance.tcl)
set ::memory_regions {}
foreach pin $::memory_clock_pins {
  set name [lindex $pin 0]
  set region [clock_region [$block findInst $name] $bounds]
  if {$region in $::env(CLOCK_REGIONS)} {
    dict set ::memory_regions $name $region
  }
}
set region_buffer [[ord::get_db] findMaster $::env(CLOCK_REGION_BUFFER)]
dict for {region iterms} $regions {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block $region_buffer clkbuf_region_$region]
  set net [odb::dbNet_create $block clknet_region_$region]
  $net setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  # the tree builder would hold every region's root back to its latest subtree; a clock of its own
  # at the root, removed after the tree, keeps the regions apart, and each root is fed after the tree
  create_clock -name clock_region_$region -period [get_property [get_clocks core_clk] period] \
    [get_pins clkbuf_region_$region/Y]
  utl::info FLW 927 "Clock region $region: [llength $iterms] clock pins from its own root."
}
