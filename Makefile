FLOW_HOME ?= /opt/orfs/flow
BUILD ?= $(CURDIR)/build
LEVELS := ssa_tile ssa_merge ssa_top
# the partitions that the top's build makes first; the drop's (flow/drop.mk) takes the merge as built
PARTITIONS_BUILT ?= ssa_tile ssa_merge

# one thread count for each level, so that results repeat: four for each partition, which
# build side by side, and twelve for the top, which builds alone after them; at four its
# router alone took about 110 minutes, too long for make signoff to end within a working session
NUM_CORES := 4
TOP_CORES := 12

# the platform sets this list, so it goes on the flow's command line;
# synthesis maps to LVT and RVT only, and SLVT comes in by repair on the paths that need it
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SYNTH_DONT_USE_CELLS := $(DONT_USE_CELLS) *_ASAP7_75t_SL

# the stock flow's GDS depends on the phony target check-klayout, so each call of its finish
# stage wrote a level's GDS again: the top's layout step rewrote each partition's GDS while that
# partition's sign-off ran beside it. With -o the GDS is written when missing or out of date only
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -o check-klayout \
	DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk \
	WORK_HOME=$(BUILD)/$* \
	NUM_CORES=$(NUM_CORES)
RESULTS = $(BUILD)/$*/results/asap7/$*/base

# the later stages never synthesize, since they run with another cell list;
# new RTL comes in through synth-%
ORFS_AFTER_SYNTH = $(ORFS) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	-o $(RESULTS)/1_1_yosys_canonicalize.rtlil -o $(RESULTS)/1_2_yosys.v

# a stage restarts when the content of its inputs changes: each stage keeps a hash of
# its inputs beside the database it starts with, and a changed hash removes that database,
# so the stock flow builds it and every later stage again. the floorplan hashes the netlist
# itself, so that an edit to a file of rtl/common that the level does not use stops there
LEVEL_RTL = rtl/common/ssa_pkg.sv $(filter-out %/ssa_pkg.sv,$(wildcard rtl/common/*.sv)) \
	$(wildcard rtl/$(subst ssa_,,$*)/*.sv)
SYNTH_INPUTS = flow/common.mk flow/$*/config.mk $(LEVEL_RTL)
FLOORPLAN_INPUTS = $(RESULTS)/1_2_yosys.v flow/$*/config.mk constraints/$*/func.sdc flow/$*/pins.tcl flow/$*/macros.tcl \
	$(addprefix flow/scripts/,free_scan_enable.tcl pins.tcl macros.tcl scan_replace.tcl pdn.tcl)
PLACE_INPUTS = $(RESULTS)/2_1_floorplan.odb.inputs $(addprefix flow/scripts/,scan_stitch.tcl place_report.tcl)
define restart
	@mkdir -p $(RESULTS)
	@sum=$$( (echo '$(DONT_USE_CELLS) $(NUM_CORES)'; cat $(2)) | sha1sum | cut -c1-40); \
	if [ "$$sum" != "$$(cat $(RESULTS)/$(1).inputs 2>/dev/null)" ]; then \
		rm -f $(RESULTS)/$(1); \
		echo $$sum > $(RESULTS)/$(1).inputs; \
	fi
endef
OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)
LEF = $(FLOW_HOME)/platforms/asap7/lef

.PHONY: all synth floorplan place clean
all: place

# views of a level: an abstract LEF and one Liberty view a corner, each corner in a session of
# its own; the flow names no typical corner, so its list is given here. A partition's views serve
# the top's build and come from its routed database with its clock tree, or for the quick path of
# CI from the placed one. The top's serve only the hand-over (make views): they come from its
# database after the change, with the partitions' own views of each corner inside
ABSTRACT_STAGE ?= final
export ABSTRACTS = $(BUILD)/abstracts
ABSTRACT_RESULTS = $(RESULTS)
ABSTRACT_OUT = $(ABSTRACTS)/$*
ABSTRACT_TYPICAL_LIBS = $$(ADDITIONAL_LIBS)
abstract-ssa_top do-abstract-ssa_top views-ssa_top: private ABSTRACT_RESULTS = $(ECO_RESULTS)
abstract-ssa_top do-abstract-ssa_top views-ssa_top: private ABSTRACT_OUT = $(BUILD)/ssa_top/abstract
abstract-ssa_top do-abstract-ssa_top: private ABSTRACT_TYPICAL_LIBS = \
	$$(foreach macro,$$(MACROS),$$(PLATFORM_DIR)/lib/NLDM/$$(macro).lib) \
	$(foreach level,ssa_tile ssa_merge,$(ABSTRACTS)/$(level)/$(level)_typical.lib)
abstract-ssa_top: eco-ssa_top
ABSTRACT_SOURCE_place = $(ABSTRACT_RESULTS)/3_3_place_gp.odb.inputs
ABSTRACT_SOURCE_final = $(ABSTRACT_RESULTS)/6_final.odb $(ABSTRACT_RESULTS)/6_final.spef
ABSTRACT_INPUTS = $(ABSTRACT_SOURCE_$(ABSTRACT_STAGE)) constraints/$*/func.sdc flow/scripts/top_abstract.tcl
# a SPEF names the hour it was written, which a hash of its content must leave out
content = cat $(filter-out %.spef,$(1)); sed '/^\*DATE /d' $(filter %.spef,$(1)) /dev/null
abstract-%: $(ABSTRACT_STAGE)-%
	@sum=$$( (echo $(ABSTRACT_STAGE); $(call content,$(ABSTRACT_INPUTS))) | sha1sum | cut -c1-40); \
	if [ ! -f $(ABSTRACT_OUT)/$*_fast.lib ] || [ "$$sum" != "$$(cat $(ABSTRACT_OUT)/inputs 2>/dev/null)" ]; then \
		$(MAKE) --no-print-directory do-abstract-$* || exit 1; \
		echo $$sum > $(ABSTRACT_OUT)/inputs; \
	fi
do-abstract-%:
	mkdir -p $(ABSTRACT_OUT)
	for corner in slow typical fast; do \
		ABSTRACT_STAGE=$(ABSTRACT_STAGE) LEVEL_RESULTS=$(ABSTRACT_RESULTS) ABSTRACT_DIR=$(ABSTRACT_OUT) \
		$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk \
			WORK_HOME=$(ABSTRACT_OUT) NUM_CORES=$(NUM_CORES) CORNERS=$$corner \
			TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(ABSTRACT_TYPICAL_LIBS)' \
			RUN_SCRIPT=$(CURDIR)/flow/scripts/top_abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner run || exit 1; \
	done

# hand-over views of every routed level in build/views/LEVEL: GDS, LEF, Liberty view of each
# corner, netlist, SPEF, SDC of each mode and scan definition, with a manifest (scripts/views.sh)
VIEWS = $(BUILD)/views
.PHONY: views
views: $(addprefix views-,$(LEVELS))
views-ssa_top: $(addprefix views-,$(PARTITIONS_BUILT))
views-%: abstract-%
	scripts/views.sh $* $(ABSTRACT_RESULTS) $(ABSTRACT_OUT) $(VIEWS)/$*

# synthesis
synth: $(addprefix synth-,$(LEVELS))
# the stock flow compares the dates of the RTL, so it runs only when the netlist is missing
synth-%:
	$(call restart,1_2_yosys.v,$(SYNTH_INPUTS))
	@if [ ! -f $(RESULTS)/1_2_yosys.v ]; then \
		rm -f $(RESULTS)/1_1_yosys_canonicalize.rtlil; \
		$(ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE_CELLS)' synth || exit 1; \
	fi
	tclsh flow/scripts/slvt_share.tcl $(RESULTS)/1_2_yosys.v

# floorplan, macros, pins, scan flops, taps and power grid
floorplan: $(addprefix floorplan-,$(LEVELS))
floorplan-%: synth-%
	$(call restart,2_1_floorplan.odb,$(FLOORPLAN_INPUTS))
	$(ORFS_AFTER_SYNTH) floorplan

# global placement, scan stitching and detailed placement
place: $(addprefix place-,$(LEVELS))
place-%: floorplan-%
	$(call restart,3_3_place_gp.odb,$(PLACE_INPUTS))
	$(ORFS_AFTER_SYNTH) place
	$(OPENROAD) -db $(RESULTS)/3_place.odb flow/scripts/slvt_share.tcl
	cat $(BUILD)/$*/reports/asap7/$*/base/3_place_summary.txt

# the top synthesizes its own RTL, with the partitions as black boxes from their views
synth-ssa_top: $(addprefix abstract-,$(PARTITIONS_BUILT))
synth-ssa_top: private SYNTH_INPUTS += $(foreach level,ssa_tile ssa_merge,\
	$(addprefix $(ABSTRACTS)/$(level)/$(level),.lef _slow.lib _typical.lib _fast.lib))
floorplan-ssa_top: private FLOORPLAN_INPUTS += flow/scripts/top_pdn.tcl flow/scripts/top_fastroute.tcl
place-ssa_top: private PLACE_INPUTS += flow/scripts/top_pdn.tcl flow/scripts/top_fastroute.tcl flow/scripts/top_scan_stitch.tcl
cts-ssa_top: private CTS_INPUTS += $(wildcard flow/scripts/top_clock_*.tcl)
$(addsuffix -ssa_top,synth floorplan place cts route final route-probe congestion image): private NUM_CORES = $(TOP_CORES)
route-ssa_top: private ROUTE_INPUTS += flow/scripts/top_route_setup.tcl

# trial global route of the placed top: timing, congestion by channel and pictures
PROBE_INPUTS = $(RESULTS)/3_3_place_gp.odb.inputs $(addprefix flow/scripts/,top_fastroute.tcl top_route_probe.tcl)
REPORTS = $(BUILD)/$*/reports/asap7/$*/base
TOP_LEFS = $(LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(LEF)/fakeregfile_128x64.lef $(foreach level,ssa_tile ssa_merge,$(ABSTRACTS)/$(level)/$(level).lef)
route-probe-ssa_top: route-probe-%: place-%
	@sum=$$(cat $(PROBE_INPUTS) | sha1sum | cut -c1-40); \
	if [ ! -f $(RESULTS)/5_probe.odb ] || [ "$$sum" != "$$(cat $(RESULTS)/5_probe.odb.inputs 2>/dev/null)" ]; then \
		$(ORFS_AFTER_SYNTH) RUN_SCRIPT=$(CURDIR)/flow/scripts/top_route_probe.tcl RUN_LOG_NAME_STEM=5_probe run || exit 1; \
		echo $$sum > $(RESULTS)/5_probe.odb.inputs; \
	fi
	REPORT=$(REPORTS)/5_probe_channels.txt HEATMAP=$(REPORTS)/5_probe_heatmap.csv \
		$(OPENROAD) -db $(RESULTS)/5_probe.odb flow/scripts/top_congestion.tcl
	DEF=$(RESULTS)/3_place.def $(OPENROAD) -db $(RESULTS)/3_place.odb flow/scripts/write_def.tcl
	klayout -zz -r flow/scripts/top_image.py -rd design=$(RESULTS)/3_place.def -rd lefs="$(TOP_LEFS)" \
		-rd image=$(REPORTS)/3_place.png
	klayout -zz -r flow/scripts/top_image.py -rd design=$(RESULTS)/3_place.def -rd lefs="$(TOP_LEFS)" \
		-rd heatmap=$(REPORTS)/5_probe_heatmap.csv -rd image=$(REPORTS)/5_probe_congestion.png
	cat $(REPORTS)/5_probe_summary.txt $(REPORTS)/5_probe_channels.txt

# congestion of the placed level
congestion-%:
	REPORT=$(BUILD)/$*/reports/asap7/$*/base/3_congestion.rpt $(OPENROAD) -db $(RESULTS)/3_place.odb flow/scripts/route_probe.tcl \
		| tee $(BUILD)/$*/reports/asap7/$*/base/3_congestion.log

# picture of the placed level
image-%:
	DEF=$(RESULTS)/3_place.def $(OPENROAD) -db $(RESULTS)/3_place.odb flow/scripts/write_def.tcl
	klayout -zz -r flow/scripts/place_image.py -rd design=$(RESULTS)/3_place.def -rd image=$(RESULTS)/3_place.png \
		-rd lefs="$(LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(wildcard $(LEF)/fake*.lef)"

clean: $(addprefix clean-,$(LEVELS))
clean-%:
	rm -rf $(BUILD)/$*

# clock tree, routing and views of the partitions
-include flow/backend.mk
include flow/eco.mk
include flow/drop.mk

# the checks of every landing
.PHONY: ci
ci:
	scripts/ci.sh

# own checks: scan shift through every chain of a level, timing and clock across the hierarchy,
# the four-state run after reset and the reset pulse in mid-drain
include scripts/scan_shift.mk
include scripts/hierarchy.mk
.PHONY: four-state reset-pulse
four-state:
	scripts/four_state.sh
# a core reset pulse shorter than a cycle in mid-drain
reset-pulse:
	scripts/reset_pulse.sh

# every level to GDS from a clean build, the sign-off command and the own checks
.PHONY: signoff
signoff:
	scripts/signoff.sh
