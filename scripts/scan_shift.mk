# gate-level shift through every scan chain of a level, on the netlist of its latest database
.PHONY: $(addprefix scan-shift-,$(LEVELS))
$(addprefix scan-shift-,$(LEVELS)): scan-shift-%:
	scripts/scan_shift.sh $*
