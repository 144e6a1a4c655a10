export DESIGN_NAME = ssa_merge
export RTL_FOLDER = merge
export MACROS = fakeregfile_128x64
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# floorplan
# the outline of the specification (Floorplan), frozen at RTL freeze: a core of 80.244 x 168.48 um
# filled to about 46%, with a 2 um inset on the site grid
export DIE_AREA = 0 0 84.334 172.701
export CORE_AREA = 2.052 2.16 82.296 170.64
