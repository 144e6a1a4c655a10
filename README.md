# Snowmelt-SSA

Snowmelt-SSA is a sparse INT8 weight-stationary systolic matrix engine. For
one layer step it computes Y = X·W over 32 samples and 64 output columns from
weights packed in a compressed-sparse-column layout. Four array tiles of 8 x 4
PEs (`ssa_tile`) multiply, a merge-accumulate partition (`ssa_merge`) adds
their partial sums into 2,048 INT32 results, and the top (`ssa_top`) holds the
activation banks, the block sequencer, the register port and the drain. It is
implemented on ASAP7 for 1.06 GHz at the slow corner with
OpenROAD-flow-scripts, as three hardened levels.

The design is delivered in two revisions with the same outlines, pins and pin
placement. The base (revision 1) takes INT8 activations. The final RTL drop
(revision 2) adds UINT8 activations with a per-layer zero point, subtracted
at each tile's row inputs, and a 9 x 8 multiply in every PE. It is written as
patches in `eco/` that `make drop-tree` applies to a copy of the tree
(`flow/drop.mk`), and it leaves the merge as the base builds it.

![ssa_top after detailed routing and the change stage, run ssa_top-route-6 (flow of commit 7b8daa9); the partitions are blank](runs/ssa_top-route-6.png)

The documents are in [doc/](doc/index.rst): the interface (ports, registers,
load and drain formats), the partition contracts, the specification with its
floorplan and clocking, the design review, integration notes, the reference
model, the testbench and the constraints.

## Status

The design is not signed off. In the base, both partitions give SIGNOFF
PASS, and `ssa_top` is SIGNOFF OPEN on its drc 'tool:' row (rule M4.W.3)
alone. All 976 markers of that rule lie on the memories inside the
partitions, which the top's drc leaves empty, and every other check of the
top passes, as do the project's own checks at every level. The base's
hand-over views are committed under [views/](views/README.md), and the release
run of commit 1cc1684 rebuilt them equal. `make signoff` accepts only SIGNOFF
PASS, so its top step fails on that row. The drop is in progress. It has
not yet been built or signed off, and its sign-off configurations are
`signoff/*_drop.toml`. The open items stand in
[signoff/pending](signoff/pending), and the history of the runs and releases
in [runs/history.rst](runs/history.rst).

In the table, a run is named by its record in `runs/` and the commit it was
built at: ssa_tile-route-3 and ssa_merge-route-4 from the RTL of commit
578fb4c, ssa_top-route-6 with the flow of commit 7b8daa9. "Release 1cc1684"
is the run of `make signoff` from a clean clone of commit 1cc1684, which
rebuilt every level of the base and gave again each figure that it is named
beside. The drop's column is filled as its runs are made. The drop takes the
base's routed merge unchanged, so the merge's layout figures are those of the
base, but the merge's sign-off as part of revision 2
(`signoff/ssa_merge_drop.toml`) has not yet run.

| Target | Specification | Base (revision 1) | Drop (revision 2) |
|---|---|---|---|
| Cycles per block within a pass | at most 32 | 32.00, bench `test=workload` (release 1cc1684, record check) | not yet built |
| Activation bank read to accumulator write | at most 22 cycles | 20 (21 for odd lanes), asserted in the RTL of each level (every bench run of release 1cc1684) | not yet built |
| Mutants caught, all and control | 85% and 70% | top 27/30 and 20/20, merge 30/30 and 20/20, tile 28/30 and 16/20 (`signoff --only mutants` at commit bde05d4) | not yet built |
| Line and branch coverage | 90% each | 100% at every level (`signoff --only coverage` at commit bde05d4) | not yet built |
| Tile setup and hold, 0.943 ns, SS and FF, 5% OCV, extracted | met | setup +38.1 ps, hold +5.3 ps (FF), both modes (ssa_tile-route-3 at 578fb4c, release 1cc1684) | not yet built |
| Merge setup and hold | met | setup +3.8 ps, hold +6.3 ps (FF), both modes (ssa_merge-route-4 at 578fb4c, release 1cc1684) | the base's merge |
| Top setup and hold | met | sign-off: setup +14.4 ps (SS), hold +7.8 ps (FF, both modes), slew at most 318.5 ps against 320 ps. Flat: setup +3.9 ps (SS), hold +18.9 ps (SS) and +5.6 ps (FF) (ssa_top-route-6 at 7b8daa9, release 1cc1684) | not yet built |
| Insertion delay, skew | at most 595 ps, within 100 ps across the hierarchy | slow 481.8 to 558.4 ps, skew 76.6 ps. Fast 321.9 to 395.8 ps, skew 73.8 ps (ssa_top-route-6 at 7b8daa9, release 1cc1684) | not yet built |
| Flat timing across the hierarchy | met in both modes at both corners | all four sessions pass (ssa_top-route-6 at 7b8daa9, release 1cc1684) | not yet built |
| Static IR drop | 1.0% per partition, 2.0% top | tile 0.62% (ssa_tile-route-3 at 578fb4c), merge 0.74% (ssa_merge-route-4 at 578fb4c), top 1.62% (VDD) and 1.83% (VSS) at activation bank 3 (release 1cc1684), 1.61% on VDD in the `--only` run of ssa_top-route-6 at 7b8daa9 | tile and top not yet built, merge as the base |
| Router DRC, sign-off DRC and LVS | clean | tile and merge 0 markers, drc and lvs pass (ssa_tile-route-3 and ssa_merge-route-4 at 578fb4c). Top 0 router markers, lvs passes, drc open on M4.W.3 alone with 976 markers, all on the partitions' memories (ssa_top-route-6 at 7b8daa9 with signoff 1.6d, release 1cc1684) | not yet built |
| Tile utilization (cells, taps, macros over the core) | about 50% base, 54% with the drop | 52.6% routed (ssa_tile-route-3 at 578fb4c) | not yet built |
| Merge utilization | 46% | 46.2% placed, 48.2% routed (ssa_merge-route-4 at 578fb4c) | the base's merge |
| Channels between partitions | at most 12 um | 11.962 and 11.976 um between partitions, 8.6 to 10.3 um to the core edges (`scripts/check_floorplan.tcl`, ssa_top-route-6 at 7b8daa9) | not yet built |
| Top outline | about 2:1 | 366.8 x 188.9 um (1.94:1), west band 31.5 um wide at 47.4% after the change, against 49% at most (ssa_top-route-6 at 7b8daa9). 53.3% with the earlier 30 um band (ssa_top-route-4 at 3b30c3d) | the base's outline by construction, not yet built |
| SLVT share per level | at most 35% | tile 0.3% (ssa_tile-route-3 at 578fb4c), merge 0.2% (ssa_merge-route-4 at 578fb4c), top 0.5%, 94 of 18,319 cells (ssa_top-route-6 at 7b8daa9, release 1cc1684) | not yet built |
| Tile cells (estimate) | about 23,000 (drop about 24,800) | 19,773 synthesized, 21,704 routed, ROWS = 8 (ssa_tile-route-3 at 578fb4c) | not yet built |
| Merge cells (estimate) | about 19,000 | 27,668 synthesized, 31,620 routed (ssa_merge-route-4 at 578fb4c) | the base's merge |
| Top cells (estimate) | about 10,000 | 10,494 synthesized (release 8a9ef15, `runs/signoff.csv`), 11,576 placed (ssa_top-route-4 at 3b30c3d), 18,319 routed with its hold buffers (ssa_top-route-6 at 7b8daa9) | not yet built |
| Scan shift through every chain | passes | tile 4 chains of 638 to 639 flops, merge 4 of 920, all 24 chains of the top shifted for 1,101 cycles each (`scripts/scan_shift.sh`, ssa_top-route-6 at 7b8daa9, release 1cc1684) | not yet built |
| Drop abstracts against the base | the same pins and pin placement | the reference | not yet built |
| Power at the workload | none set | tile 28.2 mW, memories 20.9 mW (ssa_tile-route-3 at 578fb4c). Merge 93.5 mW, memories 79.1 mW (ssa_merge-route-4 at 578fb4c). Top 254.45 mW with the partitions (release 1cc1684, 254.5 mW in release 8a9ef15) | not yet built |

Known weaknesses of the base, all within the limits: the top's hold slack is
+5.6 ps at FF in flat timing and +7.8 ps in its sign-off, its worst slew is
318.5 ps against 320 ps, its static IR drop on VSS is 1.83% against 2.0%, and
the tile's hold slack is +5.3 ps at FF. The model writer gives the timing
groups of the top's `cfg_rst_n` in an order that differed between each two of
the last three builds, so the hand-over Liberty views are written in a sorted
order (`scripts/liberty_order.py`), which the release of commit 1cc1684 found
equal to the committed ones.

## RTL freeze

The RTL is frozen at the RTL of commit 578fb4c, which every signed-off layout
was built from. The partitions' pin placement (`flow/ssa_tile/pins.tcl`,
`flow/ssa_merge/pins.tcl`) and the outlines of every level (the die and core
areas in `flow/*/config.mk`, stated in the specification, section Floorplan)
are frozen with it. A later change to any of them needs a reason from a
report, a review or a failing test, given in its commit and in `runs/`. The
final RTL drop is built into the same outlines and pins, which its sign-off
configurations hold against the base's routed databases. Coverage runs in CI
from the freeze on.

## Building and testing

The project needs the tools of the machine image. The sign-off command is
`signoff`, which judges every level. The flow needs OpenROAD-flow-scripts
with the asap7 platform in `$FLOW_HOME`, OpenROAD, OpenSTA, Yosys with
`read_slang` and KLayout, and the testbench and checks need Verilator, Icarus
Verilog and Python 3. `make drop-tree` writes the drop's tree with `patch`
and `rsync`.

The test command, which CI runs on every landing:

    make ci

It runs the reference model's self-test, the four-state run
(`scripts/four_state.sh`), the reset structure check
(`scripts/reset_structure.py`) and `signoff run --only
lock,design,bench,coverage,mutants` at every level of both revisions. Beside
them it takes the base's tile and merge and the drop's tile through
placement, each with the floorplan check (`scripts/check_floorplan.tcl`) and
`signoff run --early` on its placed database, and the top's synthesis on the
partitions' placed views with `signoff run --early` on its netlist. Other
targets:

| Target | What it builds |
|---|---|
| `make signoff` | both revisions, every level from its RTL to GDS with its hand-over views, `signoff run` at each level and the project's own checks (`scripts/signoff.sh`); the base alone took 1 h 48 min on the machine's 15 cores (release 1cc1684), and no run with both revisions has been made yet |
| `make views`, `make views-LEVEL` | the base's hand-over views of every routed level (or one) in `build/views/LEVEL/`: GDS, LEF, Liberty for each corner, netlist, SPEF, the SDC of each mode and the scan definition, with a manifest (`scripts/views.sh`); the LEF, Liberty and scan files are committed under [views/](views/README.md) |
| `make drop-tree` | the drop's copy of the tree in `build/drop/tree`, the patches of `eco/` applied, with the base's routed merge and its views linked in |
| `make drop-TARGET` | any target below on the drop, in `build/drop/`, for example `make drop-place-ssa_tile`, `make drop-timing-ssa_top`, `make drop-views-ssa_tile` |
| `make place-LEVEL` | a level through detailed placement, under `build/LEVEL/`; the top on the routed partitions' views |
| `make timing-LEVEL` | a placed level through its clock tree, routing, GDS and timing on extracted parasitics |
| `make eco-ssa_top` | the routed top changed twice on its extracted parasitics (clock balance, hold, setup and slew repair, changed nets routed again, `flow/scripts/top_eco.tcl`), the second time on the extraction of the first result (flow variants `eco_first` and `eco`); `make timing-ssa_top` times the second |
| `make abstract-LEVEL` | a level's LEF and its Liberty view for each corner |
| `make scan-shift-LEVEL` | gate-level shift through every scan chain of the level |
| `make flat-timing`, `make clock-skew` | timing, insertion delay and skew across the hierarchy on the routed levels |
| `make four-state` | the four-state run after reset |
| `python3 -m model.make_cases` | regenerates `tests/cases/` from the reference model |
| `tb/run.sh [TEST ...]` | builds the testbench with Verilator and runs it outside `signoff` |

`build/` can be a link to a cache folder. Every stage is rebuilt from the
committed files.
