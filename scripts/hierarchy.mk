# flat timing, insertion delay and skew across the hierarchy
# the levels' final databases give the netlists and extracted parasitics. With an earlier
# HIER_STAGE (3_place) the parasitics are the placement estimate, to try the scripts only.
HIER_STAGE ?= 6_final
HIER_PARASITICS = $(if $(filter 6_final,$(HIER_STAGE)),extract,estimate)
HIER = $(BUILD)/hier_checks/$(HIER_STAGE)
HIER_VIEWS = $(HIER)/views
HIER_LEVELS = ssa_top ssa_tile ssa_merge
HIER_SPEFS = $(foreach level,$(HIER_LEVELS),$(HIER_VIEWS)/$(level).spef)
HIER_SESSIONS = func_slow func_fast shift_slow shift_fast
STA = sta -no_init -exit -threads $(NUM_CORES)

.PHONY: flat-timing clock-skew hierarchy-views
hierarchy-views: $(HIER_SPEFS)

# netlist and parasitics of each level, written together; the routed top is the one after its change
HIER_VARIANT_ssa_top = $(if $(filter 6_final,$(HIER_STAGE)),eco,base)
define hierarchy_views
$(HIER_VIEWS)/$(1).spef: $(BUILD)/$(1)/results/asap7/$(1)/$(or $(HIER_VARIANT_$(1)),base)/$(HIER_STAGE).odb scripts/hierarchy_views.tcl
	@mkdir -p $(HIER_VIEWS)
	rm -f $(HIER_VIEWS)/$(1).v $$@
	ODB=$$< NETLIST=$(HIER_VIEWS)/$(1).v SPEF=$$@.partial PARASITICS=$(HIER_PARASITICS) \
		$(OPENROAD) scripts/hierarchy_views.tcl > $(HIER_VIEWS)/$(1).log 2>&1 || (tail -5 $(HIER_VIEWS)/$(1).log; exit 1)
	mv $$@.partial $$@
endef
$(foreach level,$(HIER_LEVELS),$(eval $(call hierarchy_views,$(level))))

# one sta session for each mode and corner, which writes its summary, paths and clock arrivals
# the arrivals come last, so a session that could not finish runs again. A miss is judged below,
# so that every session runs and the clock check can use the functional ones.
$(HIER)/%.arrivals: $(HIER_SPEFS) scripts/flat_timing.tcl constraints/ssa_top/func.sdc constraints/ssa_top/shift.sdc
	rm -f $(HIER)/$*.txt $@
	-MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) VIEWS=$(HIER_VIEWS) OUT=$(HIER) \
		$(STA) scripts/flat_timing.tcl > $(HIER)/$*.log 2>&1

flat-timing: $(foreach session,$(HIER_SESSIONS),$(HIER)/$(session).arrivals)
	@status=0; \
	for session in $(HIER_SESSIONS); do \
		cat $(HIER)/$$session.txt 2>/dev/null || echo "FAIL  $$session did not run, see $(HIER)/$$session.log"; \
		grep -q "^flat timing .*: all passed$$" $(HIER)/$$session.txt 2>/dev/null || status=1; \
	done; \
	exit $$status

clock-skew: $(HIER)/func_slow.arrivals $(HIER)/func_fast.arrivals
	OUT=$(HIER) tclsh scripts/clock_hierarchy.tcl
