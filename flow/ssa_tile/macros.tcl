source $::env(FLOW_SCRIPTS)/macros.tcl

set core [[ord::get_db_block] getCoreArea]
set west [microns [$core xMin]]
set north [microns [$core yMax]]

# weight buffers face each other across a channel against the west edge, under the write bus;
# the channel holds their address and read multiplexers and leaves room for hold buffers;
# the macro placer snaps pins to the M4 tracks, which can move a macro up by half a track
set channel 8.0
set top [expr {$north - 0.05}]
lassign [macro_size fakeram7_256x32] width height
lassign [macros_of fakeram7_256x32] buffer_a buffer_b
place_fixed $buffer_a $west [expr {$top - $height}] MY
place_fixed $buffer_b [expr {$west + $width + $channel}] [expr {$top - $height}] R0

# column map beside them on the north edge, pins east towards the tile control
set halo 2.0
lassign [macro_size fakeram7_64x28] map_width map_height
place_fixed [macros_of fakeram7_64x28] [expr {$west + 2 * $width + $channel + $halo}] [expr {$top - $map_height}] MY
