export DESIGN_NAME = ssa_merge
export RTL_FOLDER = merge
export MACROS = fakeregfile_128x64
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# floorplan
# 46% once scan flops and taps have added their 3.5 points
export CORE_UTILIZATION = 43
export CORE_ASPECT_RATIO = 2.1
