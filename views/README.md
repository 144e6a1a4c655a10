# Hand-over views

Generated files: the LEF abstract, the Liberty view of each corner (slow, typical, fast) and the
scan definition of each level, as `make views` (`scripts/views.sh`, `flow/scripts/top_abstract.tcl`,
`tb/scan/scan_chains.tcl`) writes them into `build/views/LEVEL/`. Do not edit them by hand.

They were written by `make do-abstract-ssa_top` and `scripts/views.sh` (commit 2b749ff) on the
build of the release run of commit 0f9530e (`make signoff`), whose databases are identical byte
for byte to those of run ssa_top-route-6 and of the release of commit 8a9ef15. The Liberty views
were then put through `scripts/liberty_order.py`, which `scripts/views.sh` runs since commit
9540095: it sorts each pin's timing groups by related pin and timing type and leaves every other line
where it is, since the model writer gave the groups of the top's `cfg_rst_n`, timed against both
clocks, in another order in two runs on identical databases (and in another order at each corner
of one run).

Each level's sign-off configuration names them under `[[rebuilt]]`, so `signoff run` checks that
a new build gives the same LEF and scan definition, and Liberty figures within 1% or 0.5 ps.
After a change that moves the layout of a level, copy that level's new views here and name the
run that made them.

The GDS, routed netlist, SPEF and SDC of each level stay in `build/views/LEVEL/`, since no GDS,
netlist or SPEF is committed; the SDC files are those under `constraints/`.
