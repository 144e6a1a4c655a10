export PLATFORM = asap7
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts
export DESIGN_NICKNAME = $(DESIGN_NAME)

# sources
export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/common/ssa_pkg.sv \
  $(filter-out %/ssa_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/$(RTL_FOLDER)/*_pkg.sv)) \
  $(filter-out %_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/$(RTL_FOLDER)/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/$(DESIGN_NAME)/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

# macros
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# the first threshold voltage gives the flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# reports of our own replace the stock metrics
export SKIP_REPORT_METRICS = 1

# floorplan
export CORE_MARGIN = 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/free_scan_enable.tcl
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/$(DESIGN_NAME)/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/$(DESIGN_NAME)/macros.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_report.tcl
export SCAN_CHAINS = 4

# clock tree and routing
# the tree is built without repair, which follows in the hook once the port budgets count from the tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_setup.tcl
export CLOCK_WIRE_LAYER ?= M5
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 40
export FUNC_SDC = $(SDC_FILE)
export SCAN_PORT_BUFFER = $(firstword $(MIN_BUF_CELL_AND_PORTS))
export HOLD_SLACK_MARGIN = 10

# finishing
# no memory of the kit has a layout
export GDS_ALLOW_EMPTY = fake.*
