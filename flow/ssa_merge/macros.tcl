source $::env(FLOW_SCRIPTS)/macros.tcl

set core [[ord::get_db_block] getCoreArea]
set east [microns [$core xMax]]
set north [microns [$core yMax]]
set south [microns [$core yMin]]

# accumulator banks in two rows against the east edge, a row at the north and one at the south edge,
# each row two pairs that face each other across a channel for their read-modify-write logic;
# the lane match and adders fill the band between the rows
set channel 8.0
set halo 2.0
lassign [macro_size fakeregfile_128x64] width height
set banks [macros_of fakeregfile_128x64]
set start [expr {$east - 4 * $width - 2 * $channel - $halo}]
set columns [list \
  [list $start MY] \
  [list [expr {$start + $width + $channel}] R0] \
  [list [expr {$start + 2 * $width + $channel + $halo}] MY] \
  [list [expr {$start + 3 * $width + 2 * $channel + $halo}] R0]]

# the macro placer snaps pins to the M4 tracks, which can move a macro up by half a track
set rows [list [expr {$north - $height - 0.05}] $south]
foreach bank $banks index {0 1 2 3 4 5 6 7} {
  lassign [lindex $columns [expr {$index % 4}]] x orientation
  place_fixed $bank $x [lindex $rows [expr {$index / 4}]] $orientation
}
