# clock tree, routing and finishing of the partitions
BACKEND_LEVELS := ssa_tile ssa_merge ssa_top
BACKEND_REPORTS = $(BUILD)/$*/reports/asap7/$*/base

# the stages restart from the placed database as it stands, which place-% builds; the stock flow
# takes the placed files as old, so that it never rebuilds them, and a newer one restarts the tree here
ORFS_AFTER_PLACE = $(ORFS_AFTER_SYNTH) -o $(RESULTS)/3_place.odb -o $(RESULTS)/3_place.sdc
CTS_INPUTS = $(RESULTS)/3_place.odb flow/common.mk flow/$*/config.mk flow/backend.mk constraints/$*/func.sdc \
	flow/scripts/free_scan_enable.tcl $(wildcard flow/scripts/cts_*.tcl)
ROUTE_INPUTS = $(wildcard flow/scripts/route_*.tcl)

.PHONY: cts route final timing
cts: $(addprefix cts-,$(BACKEND_LEVELS))
route: $(addprefix route-,$(BACKEND_LEVELS))
final: $(addprefix final-,$(BACKEND_LEVELS))
timing: $(addprefix timing-,$(BACKEND_LEVELS))

# clock tree, then setup and hold repair against it
cts-%:
	$(call restart,4_1_cts.odb,$(CTS_INPUTS))
	$(ORFS_AFTER_PLACE) cts
	cat $(BACKEND_REPORTS)/4_cts_clock.rpt

# global route with repair, detailed route and filler cells
route-%: cts-%
	$(call restart,5_1_grt.odb,$(ROUTE_INPUTS))
	$(ORFS_AFTER_PLACE) route

# extraction, final database, GDS and a picture of the wiring
FINAL_LEFS = $(LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(wildcard $(LEF)/fake*.lef) $(wildcard $(ABSTRACTS)/*/*.lef)
final-%: route-%
	$(ORFS_AFTER_PLACE) finish
	$(OPENROAD) -db $(RESULTS)/6_final.odb flow/scripts/slvt_share.tcl
	klayout -zz -r flow/scripts/final_image.py -rd design=$(RESULTS)/6_final.def -rd lefs="$(FINAL_LEFS)" \
		-rd image=$(BACKEND_REPORTS)/6_final.png

# timing of the routed level on its extracted parasitics, one session for each mode and corner
timing-%: final-%
	rm -f $(BACKEND_REPORTS)/6_timing_summary.txt
	for mode in func shift; do \
		for corner in slow fast; do \
			MODE=$$mode MODE_SDC=$(CURDIR)/constraints/$*/$$mode.sdc \
			$(ORFS_AFTER_PLACE) CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/scripts/final_timing.tcl \
				RUN_LOG_NAME_STEM=6_timing_$${mode}_$$corner run || exit 1; \
		done; \
	done
	cat $(BACKEND_REPORTS)/6_timing_summary.txt
