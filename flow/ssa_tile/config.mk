export DESIGN_NAME = ssa_tile
export RTL_FOLDER = tile
export MACROS = fakeram7_256x32 fakeram7_64x28
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# floorplan
# the outline of the specification (Floorplan), frozen at RTL freeze: a core of 103.086 x 71.82 um
# that the base fills to about half and the drop to 54%, with a 2 um inset on the site grid
export DIE_AREA = 0 0 107.174 76.222
export CORE_AREA = 2.052 2.16 105.138 73.98
