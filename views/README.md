# Hand-over views

Generated files: the LEF abstract, the Liberty view of each corner (slow, typical, fast) and the
scan definition of each level, as `make views` (`scripts/views.sh`, `flow/scripts/top_abstract.tcl`,
`tb/scan/scan_chains.tcl`) writes them into `build/views/LEVEL/`. Do not edit them by hand.

## Base (revision 1)

`views/LEVEL/` holds the base's views of `ssa_tile`, `ssa_merge` and `ssa_top`. Those of the
partitions were written by `make do-abstract-LEVEL` and `scripts/views.sh` (commit 2b749ff) on the
build of the release run of commit 0f9530e (`make signoff`); the release runs of commits 1cc1684
and 8738fb2 and the build of commit 5c13e9a gave them again. Those of `ssa_top` come from run
ssa_top-route-7, the top rebuilt with the single core reset synchronizer of commit c4f36b9 and the
change stage's clock slew repair of commit fb058c0; its LEF and scan definition are those of the
same build before that repair, and its LEF is the earlier one byte for byte. `scripts/views.sh` puts every
Liberty view through `scripts/liberty_order.py` (since commit 9540095). It sorts each pin's timing
groups by related pin and timing type and leaves every other line where it is, since the model
writer gave the groups of the top's `cfg_rst_n`, timed against both clocks, in another order in
two runs on identical databases (and in another order at each corner of one run).

## Final RTL drop (revision 2)

`views/drop/LEVEL/` holds the drop's Liberty views and scan definitions of `ssa_tile` and `ssa_top`.
`make drop-views-LEVEL` writes them, with the rest of the drop's views, into
`build/drop/views/LEVEL/`, and they are copied here after the drop's build. Those of `ssa_tile` come
from the tile's build after its assertion guard (run ssa_tile_drop-route-1, built by the
`make signoff` run of commit 21fc8bc, and again identical in the release run of commit 8738fb2),
those of `ssa_top` from run ssa_top_drop-route-3, the drop's top rebuilt with the single core reset
synchronizer (build of commit 5c13e9a, whose change stage gave the same views again with the clock
slew repair of commit fb058c0). `signoff run` of `ssa_tile_drop` found the tile's rebuilt
5 of 5 against them.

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
