# Hand-over views

Generated files: the LEF abstract, the Liberty view of each corner (slow, typical, fast) and the
scan definition of each level, as `make views` (`scripts/views.sh`, `flow/scripts/top_abstract.tcl`,
`tb/scan/scan_chains.tcl`) writes them into `build/views/LEVEL/`. Do not edit them by hand.

## Base (revision 1)

`views/LEVEL/` holds the base's views of `ssa_tile`, `ssa_merge` and `ssa_top`. They were written
by `make do-abstract-ssa_top` and `scripts/views.sh` (commit 2b749ff) on the build of the release
run of commit 0f9530e (`make signoff`), whose databases are identical byte for byte to those of
run ssa_top-route-6 and of the release of commit 8a9ef15. The Liberty views were then put through
`scripts/liberty_order.py`, which `scripts/views.sh` runs since commit 9540095. It sorts each pin's
timing groups by related pin and timing type and leaves every other line where it is, since the
model writer gave the groups of the top's `cfg_rst_n`, timed against both clocks, in another order
in two runs on identical databases (and in another order at each corner of one run). The release
run of commit 1cc1684 rebuilt every level and found its views equal to these.

## Final RTL drop (revision 2)

`views/drop/LEVEL/` holds the drop's Liberty views and scan definitions of `ssa_tile` and `ssa_top`.
`make drop-views-LEVEL` writes them, with the rest of the drop's views, into
`build/drop/views/LEVEL/`, and they are copied here after the drop's build. Those of `ssa_tile` come
from the tile's build after its assertion guard (run ssa_tile_drop-route-1, built by the
`make signoff` run of commit 21fc8bc, and again identical in the release run of commit 8738fb2),
those of `ssa_top` from run ssa_top_drop-route-2, the drop's top built by the release run of commit
8738fb2 with the clock tree that feeds the merge from the register tree. Its scan definition is that
of run ssa_top_drop-route-1, byte for byte; its Liberty views replace route-1's. `signoff run` of
`ssa_tile_drop` found the tile's rebuilt 5 of 5 against them.

The drop has no LEF here. Its LEF must equal `views/ssa_tile/ssa_tile.lef` and
`views/ssa_top/ssa_top.lef` pin for pin, since it is built into the base's outlines and pin
placement, and `signoff`'s rebuilt check shows it: `signoff/ssa_tile_drop.toml` and
`signoff/ssa_top_drop.toml` compare the drop's built LEF with the base's committed one. The drop
leaves the merge as the base builds it, so the merge's views under `views/ssa_merge/` serve both
revisions.

## Checks

Each level's sign-off configuration names its committed views under `[[rebuilt]]`, so `signoff run`
checks that a new build gives the same LEF and scan definition, and Liberty figures within 1% or
0.5 ps. After a change that moves the layout of a level, copy that level's new views here and name
the run that made them.

The GDS, routed netlist, SPEF and SDC of each level stay in `build/views/LEVEL/` (the drop's in
`build/drop/views/LEVEL/`), since no GDS, netlist or SPEF is committed. The SDC files are those
under `constraints/` in the tree of each revision.
