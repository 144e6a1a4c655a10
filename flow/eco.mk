# change on the routed top: the clock balanced on its extracted tree, hold, setup and slew
# repaired, and the changed nets routed again. The change runs twice, the second time on the
# extraction of the first one's result (flow variant eco_first): the wires of the changed nets
# add coupling to nets that the change does not see, and in run ssa_top-route-6 they took
# u_merge/in_psum[186] from 217 to 345 ps of slew (320 allowed) on the same route, its
# capacitance from 23.2 to 31.9 fF. The second result is finished as the flow variant eco
ECO_RESULTS = $(BUILD)/ssa_top/results/asap7/ssa_top/eco
ECO_FIRST = $(BUILD)/ssa_top/results/asap7/ssa_top/eco_first
ECO_REPORTS = $(BUILD)/ssa_top/reports/asap7/ssa_top/eco
ECO_INPUTS = $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef flow/scripts/top_eco.tcl flow/scripts/eco_slew.tcl \
	flow/scripts/eco_port_hold.tcl flow/scripts/top_eco_finish.tcl flow/scripts/top_eco_access.tcl \
	flow/scripts/top_eco_reroute.tcl flow/eco.mk
# slew is repaired to 10% under the kit's 320 ps, since the routed wires of the changed nets differ;
# a net reaching past 60 um is split rather than driven harder: on the 120 um strip feed nets of
# ssa_top-route-2 the wire alone gave about 290 ps (a BUFx24 driver still 298 ps), a quarter at half
# input ports keep 28 ps of hold here: flat timing read port paths into u_tile2 20.3 ps shorter than
# this stage (7.7 ps of it the mean arrival taken over the whole engine, the rest the view's hold
# figure), and the stage's extraction reads about 2 ps above sign-off's (run ssa_top-route-3)
# register clock pins are held to 56 ps at SS, about 53 ps at the typical corner, against sign-off's
# 60 ps there (run ssa_top-route-7 had seven pins over it after the change)
ECO_SETTINGS = CLOCK_ECO_LATEST_PS=560 CLOCK_ECO_WINDOW_PS=80 ECO_SETUP_MARGIN_PS=5 ECO_HOLD_MARGIN_PS=8 \
	ECO_SLEW_TARGET_PS=288 ECO_CLOCK_SLEW_TARGET_PS=56 ECO_SLEW_GROUP_UM=20 ECO_SLEW_SIZE_UM=60 ECO_SLEW_BUFFER=BUFx4_ASAP7_75t_R \
	ECO_PORT_HOLD_MARGIN_PS=28 ECO_PORT_HOLD_MAX=4 ECO_PORT_HOLD_BUFFER=BUFx2_ASAP7_75t_R \
	ECO_PORT_HOLD_PORTS="ld_valid ld_tag* ld_data* dr_ready scan_in*"
# the router passes over the whole top again, however few nets changed, so the change runs on
# twelve threads, with the partitions' runs long done
ECO_CORES = 12
# one pass of the change as flow variant $(1), on the final database and extraction in folder $(2)
eco_pass = $(ORFS_AFTER_PLACE) NUM_CORES=$(ECO_CORES) FLOW_VARIANT=$(1) ECO_SOURCE=$(2) $(ECO_SETTINGS) \
	RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco.tcl RUN_LOG_NAME_STEM=6_eco run || exit 1; \
	cp $(RESULTS)/6_final.sdc $(BUILD)/ssa_top/results/asap7/ssa_top/$(1)/6_1_fill.sdc

.PHONY: eco-ssa_top
eco-ssa_top: eco-%: final-%
	@mkdir -p $(ECO_RESULTS)
	@sum=$$( ($(call content,$(ECO_INPUTS))) | sha1sum | cut -c1-40); \
	if [ ! -f $(ECO_RESULTS)/6_final.gds ] || [ "$$sum" != "$$(cat $(ECO_RESULTS)/6_1_fill.odb.inputs 2>/dev/null)" ]; then \
		rm -f $(ECO_RESULTS)/*; \
		mkdir -p $(ECO_FIRST); rm -f $(ECO_FIRST)/*; \
		$(call eco_pass,eco_first,$(RESULTS)); \
		$(ORFS_AFTER_PLACE) FLOW_VARIANT=eco_first do-6_report || exit 1; \
		$(call eco_pass,eco,$(ECO_FIRST)); \
		$(ORFS_AFTER_PLACE) FLOW_VARIANT=eco do-6_report do-gds || exit 1; \
		echo $$sum > $(ECO_RESULTS)/6_1_fill.odb.inputs; \
	fi
	$(OPENROAD) -db $(ECO_RESULTS)/6_final.odb flow/scripts/slvt_share.tcl
	klayout -zz -r flow/scripts/final_image.py -rd design=$(ECO_RESULTS)/6_final.def -rd lefs="$(FINAL_LEFS)" \
		-rd image=$(ECO_REPORTS)/6_final.png

# timing of the changed top on its extracted parasitics, one session for each mode and corner
timing-ssa_top: timing-%: eco-%
	rm -f $(ECO_REPORTS)/6_timing_summary.txt
	for mode in func shift; do \
		for corner in slow fast; do \
			MODE=$$mode MODE_SDC=$(CURDIR)/constraints/$*/$$mode.sdc \
			$(ORFS_AFTER_PLACE) FLOW_VARIANT=eco CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/scripts/final_timing.tcl \
				RUN_LOG_NAME_STEM=6_timing_$${mode}_$$corner run || exit 1; \
		done; \
	done
	cat $(ECO_REPORTS)/6_timing_summary.txt
