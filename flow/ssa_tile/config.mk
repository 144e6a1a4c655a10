export DESIGN_NAME = ssa_tile
export RTL_FOLDER = tile
export MACROS = fakeram7_256x32 fakeram7_64x28
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# floorplan
# the base fills half of the core, so that the drop reaches 54% in the same outline;
# the netlist is sized to 46.5% because scan flops and taps add about 3.5 points after the core is set
export CORE_UTILIZATION = 46.5
export CORE_ASPECT_RATIO = 0.7
