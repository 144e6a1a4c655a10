source $::env(FLOW_SCRIPTS)/macros.tcl

set core [[ord::get_db_block] getCoreArea]
set west [microns [$core xMin]]
set east [microns [$core xMax]]
set south [microns [$core yMin]]
set north [microns [$core yMax]]

# west band, north and south strips, channels between partitions
# place_macro moves a macro up onto its grid by up to about 0.03 um, so the channels are
# asked for a little under their limit of 12 um. the band is 1.5 um over the plan's 30 um, and the
# drain band as much under its 10 um, in the same outline: with a clock root of its own, the band's
# cells still took 49.3% of a 30 um band after the tree (run ssa_top-route-6), against 45% planned and
# 49% at most, while the drain band holds only the drain port's registers
set band 31.5
set strip 10.0
set channel 11.95

# tile quad: the north row in R0 takes its inputs from the north strip, the south row
# is mirrored so that its inputs face the south strip; outputs stay on the east edge
# and the clock pins face the centre channel
lassign [macro_size ssa_tile] tile_width tile_height
lassign [macros_of ssa_tile] tile0 tile1 tile2 tile3
set quad_west [expr {$west + $band}]
set quad_south [expr {$south + $strip}]
set upper [expr {$quad_south + $tile_height + $channel}]
set right [expr {$quad_west + $tile_width + $channel}]
place_fixed $tile0 $quad_west $upper R0
place_fixed $tile1 $right $upper R0
place_fixed $tile2 $quad_west $quad_south MX
place_fixed $tile3 $right $quad_south MX

# merge east of the quad across the vertical channel, centred on the centre channel,
# which its clock pin faces
lassign [macro_size ssa_merge] merge_width merge_height
set merge_west [expr {$right + $tile_width + $channel}]
set centre [expr {$quad_south + $tile_height + 0.5 * $channel}]
place_fixed [macros_of ssa_merge] $merge_west [expr {$centre - 0.5 * $merge_height}] R0

# drain band along the east edge
set drain [expr {$east - $merge_west - $merge_width}]
if {$drain < 8.0} {
  error "drain band of [format %.1f $drain] um: widen the outline"
}
if {$upper + $tile_height + $strip > $north + 0.01 || $centre - 0.5 * $merge_height < $south} {
  error "the quad with its strips, or the merge, does not fit the height of the core"
}

# activation banks against the quad on the east side of the west band, pins west
# towards the strip feed; each pair is level with the tile row that it feeds
lassign [macro_size fakeregfile_128x64] bank_width bank_height
lassign [macros_of fakeregfile_128x64] bank0 bank1 bank2 bank3
set bank_west [expr {$quad_west - $bank_width}]
place_fixed $bank0 $bank_west [expr {$upper + $tile_height - $bank_height}] R0
place_fixed $bank1 $bank_west [expr {$upper + $tile_height - 2 * $bank_height}] R0
place_fixed $bank2 $bank_west [expr {$quad_south + $bank_height}] R0
place_fixed $bank3 $bank_west $quad_south R0
