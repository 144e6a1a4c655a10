export DESIGN_NAME = ssa_top
export RTL_FOLDER = top
export MACROS = fakeregfile_128x64
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# partitions as hardened blocks, from their abstracts, with the GDS of their routed databases
export ABSTRACTS ?= $(PROJECT_ROOT)/build/abstracts
PARTITIONS = ssa_tile ssa_merge
export ADDITIONAL_GDS = $(foreach level,$(PARTITIONS),$(ABSTRACTS)/../$(level)/results/asap7/$(level)/base/6_final.gds)
export ADDITIONAL_LEFS += $(foreach level,$(PARTITIONS),$(ABSTRACTS)/$(level)/$(level).lef)
export ADDITIONAL_LIBS += $(foreach level,$(PARTITIONS),$(ABSTRACTS)/$(level)/$(level)_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) \
  $(foreach level,$(PARTITIONS),$(ABSTRACTS)/$(level)/$(level)_fast.lib)

# floorplan
export DIE_AREA = 0 0 366.8 188.9
export CORE_AREA = 2 2 364.8 186.9
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/top_fastroute.tcl

# every macro is placed by script; the macro placer still checks each against the core
# with this halo, and the merge with the stock 10 um is taller than the core
export MACRO_PLACE_HALO = 2 2
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl

# placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_scan_stitch.tcl

# clock tree
# the trunk from the southwest pin to the partitions runs on M6 and M7, so the tree is
# estimated with M6's resistance, not with that of the low layers
export CLOCK_WIRE_LAYER = M6
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_clock_setup.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_clock_repair.tcl
# the stock arguments, with no delay buffers from the tree builder between the clock gates, which it
# takes for macros, and the registers of a tree: the balance after the tree pads the early branches.
# No rule of double width and spacing on the root nets: the root of the load unpacker's second gated
# tree fans out to 16 buffers in the banks' logic room, where global routing read 200 tracks of
# demand on 17 in one tile and then stopped in its extra iterations (GRT-0183, run ssa_top-route-6)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -delay_buffer_derate 0 -apply_ndr none

# the partitions' registers and the top's meet at 565 ps, within a 40 ps window, by buffers of
# about 30 ps; 565 leaves 30 ps to the 595 ps limit for the latest leaves of the east band
export CLOCK_TARGET_PS = 565
export CLOCK_WINDOW_PS = 40
export CLOCK_STEP_PS = 35
export CLOCK_BALANCE_BUFFER = BUFx12f_ASAP7_75t_L
# the west band's registers hang from a root of their own; the strips' and the drain band's registers
# stay on the tree of the clock pin, from which the partitions and the root are fed. A root of its own
# for the drain band as well, balanced at the slow corner, trailed the west band's by over 100 ps at
# the fast corner and missed hold between them (run ssa_top-route-5)
export CLOCK_REGION_BUFFER = BUFx24_ASAP7_75t_L
export CLOCK_REGIONS = west
# the activation banks are clocked ahead of the registers, which eases the 50 ps of hold on their inputs
export CLOCK_MEMORY_LEAD_PS = 30
# a routed tile's view gives 200 ps of latency where flat timing reads its registers at 211 to 237 ps
# with the derates, so the partitions count 20 ps more than their views
export CLOCK_PARTITION_MARGIN_PS = 20

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_route_setup.tcl

# finishing
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_final_setup.tcl
