FLOW_HOME ?= /opt/orfs/flow
BUILD ?= $(CURDIR)/build
LEVELS := ssa_tile ssa_merge

# one thread count for every run, so that results repeat
NUM_CORES := 4

# the platform sets this list, so it goes on the flow's command line;
# synthesis maps to LVT and RVT only, and SLVT comes in by repair on the paths that need it
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SYNTH_DONT_USE_CELLS := $(DONT_USE_CELLS) *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk \
	WORK_HOME=$(BUILD)/$* \
	NUM_CORES=$(NUM_CORES)
RESULTS = $(BUILD)/$*/results/asap7/$*/base

# the later stages never synthesize, since they run with another cell list;
# new RTL comes in through synth-%
ORFS_AFTER_SYNTH = $(ORFS) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	-o $(RESULTS)/1_1_yosys_canonicalize.rtlil -o $(RESULTS)/1_2_yosys.v

# the stock flow tracks files only, so a stage whose settings or hooks are newer
# than its database is removed and runs again, with every stage after it
SYNTH_INPUTS = Makefile flow/common.mk flow/$*/config.mk
FLOORPLAN_INPUTS = $(SYNTH_INPUTS) constraints/$*/func.sdc flow/$*/pins.tcl flow/$*/macros.tcl \
	$(addprefix flow/scripts/,free_scan_enable.tcl pins.tcl macros.tcl scan_replace.tcl pdn.tcl)
PLACE_INPUTS = $(FLOORPLAN_INPUTS) $(addprefix flow/scripts/,scan_stitch.tcl place_report.tcl)
define restart
	@for input in $(2); do \
		if [ -f $(RESULTS)/$(1) ] && [ $$input -nt $(RESULTS)/$(1) ]; then rm -f $(RESULTS)/$(1); break; fi; \
	done
endef
OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)
LEF = $(FLOW_HOME)/platforms/asap7/lef

.PHONY: all synth floorplan place clean
all: place

# synthesis
synth: $(addprefix synth-,$(LEVELS))
synth-%:
	$(call restart,1_2_yosys.v,$(SYNTH_INPUTS))
	$(ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE_CELLS)' synth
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
