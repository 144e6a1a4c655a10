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

The design is not signed off. Release 1.0 is commit 8738fb2: its `make
signoff` run built every level of both revisions from a clean clone, started
at commit dce2c10 with 8738fb2 checked out before any stage that reads its
one change, and with the drop top's checks run by hand in the order that
`scripts/signoff.sh` now follows (record in
[runs/history.rst](runs/history.rst), section Release runs).

In the base, both partitions give SIGNOFF PASS, and `ssa_top` is SIGNOFF OPEN
on its drc 'tool:' row (rule M4.W.3) alone. All 976 markers of that rule lie
on the memories inside the partitions, which the top's drc leaves empty, and
every other check of the top passes, as do the project's own checks at every
level. The base's hand-over views are committed under
[views/](views/README.md), and release 1.0 rebuilt every level identical byte
for byte to its previous build, and its views equal. `make signoff` accepts only SIGNOFF PASS, so
its top step fails on that row.

In the drop (revision 2), the tile (`signoff/ssa_tile_drop.toml`) and the
merge, the base's build (`signoff/ssa_merge_drop.toml`), give SIGNOFF PASS in
release 1.0, and the tile's and the top's LEF are the base's byte for byte.
The drop's top was built again with the clock balance of release 1.0, which
feeds a partition from the register tree only (run ssa_top_drop-route-2;
route-1 had hung the merge from the clock gates' root and failed the clock
check and flat timing). Every project check of the drop's top passes: the
clock check (skew 69.9 ps at SS, every flop at most 554.9 ps), flat timing
in all four sessions, scan shift through 24 chains, floorplan, SLVT,
four-state and reset structure. Its `signoff run` in release 1.0 gave
SIGNOFF FAIL with 29 checks passed: drc open on its M4.W.3 'tool:' row alone
(976 markers, all on the partitions' memories), and three failures that came
from files committed for route-1: rebuilt (route-1's Liberty views), record
(route-1's cell area, 4.6% higher) and faults (the two fault items now pass,
so their pending rows had to go). The views and recorded figures were then
renewed from release 1.0's build (commits e08ed80 and 076d9b8), after which
`signoff run --only rebuilt,lock` on that build passed, and the two fault
rows left the pending list.
No whole `signoff run` of the drop's top has run since, so its verdict at
HEAD is expected to be SIGNOFF OPEN on the drc row and is not shown. The
open items stand in [signoff/pending](signoff/pending), and the history of
the runs and releases in [runs/history.rst](runs/history.rst).

In the table, a run is named by its record in `runs/` and the commit it was
built at: ssa_tile-route-3 and ssa_merge-route-4 from the RTL of commit
578fb4c, ssa_top-route-6 with the flow of commit 7b8daa9. "Release 1cc1684"
is the run of `make signoff` from a clean clone of commit 1cc1684, which
rebuilt every level of the base and gave again each figure that it is named
beside; "release 8738fb2" is release 1.0, which did the same for both
revisions. In the drop's column, ssa_tile_drop-route-1 is the tile's build by
the `make signoff` run of commit 21fc8bc, built again byte for byte by
release 1.0, and ssa_top_drop-route-2 the top built by release 1.0; the
top's sign-off figures come from release 1.0's `signoff run` on that build.

| Target | Specification | Base (revision 1) | Drop (revision 2) |
|---|---|---|---|
| Cycles per block within a pass | at most 32 | 32.00, bench `test=workload` (release 1cc1684, record check) | 32, bench `test=workload` of the drop's bench (record figures of the signoff runs of ssa_tile_drop, ssa_merge_drop and ssa_top_drop) |
| Activation bank read to accumulator write | at most 22 cycles | 20 (21 for odd lanes), asserted in the RTL of each level (every bench run of release 1cc1684) | 20 (21 for odd lanes), asserted in the drop's RTL in every run of its bench (the same signoff runs) |
| Mutants caught, all and control | 85% and 70% | top 27/30 and 20/20, merge 30/30 and 20/20, tile 28/30 and 16/20 (`signoff --only mutants` at commit bde05d4) | top 27/30 and 20/20, tile 28/30 and 16/20, merge 30/30 and 20/20 (release 8738fb2); the top's survivors, a merge bank read in every cycle, tile 0's `out_last` stuck at 1 and a memory clocked on the falling edge, and the tile's six are the base's kinds, which change no port (doc/verification.rst, section Mutants) |
| Line and branch coverage | 90% each | 100% at every level (`signoff --only coverage` at commit bde05d4) | 100% at every level (release 8738fb2) |
| Tile setup and hold, 0.943 ns, SS and FF, 5% OCV, extracted | met | setup +38.1 ps, hold +5.3 ps (FF), both modes (ssa_tile-route-3 at 578fb4c, release 1cc1684) | setup +18.6 ps, hold +5.4 ps (FF), both modes; product stage +31.5 ps (ssa_tile_drop-route-1, built by the make signoff run of 21fc8bc); SIGNOFF PASS |
| Merge setup and hold | met | setup +3.8 ps, hold +6.3 ps (FF), both modes (ssa_merge-route-4 at 578fb4c, release 1cc1684) | the base's merge; `signoff/ssa_merge_drop.toml` SIGNOFF PASS on it (29 checks) |
| Top setup and hold | met | sign-off: setup +14.4 ps (SS), hold +7.8 ps (FF, both modes), slew at most 318.5 ps against 320 ps. Flat: setup +3.9 ps (SS), hold +18.9 ps (SS) and +5.6 ps (FF) (ssa_top-route-6 at 7b8daa9, release 1cc1684) | own timing and sign-off: setup +25.1 ps (SS), hold +8.1 ps (FF), both modes (ssa_top_drop-route-2, release 8738fb2; sign-off figures from its `--only ... --record` run) |
| Insertion delay, skew | at most 595 ps, within 100 ps across the hierarchy | slow 481.8 to 558.4 ps, skew 76.6 ps. Fast 321.9 to 395.8 ps, skew 73.8 ps (ssa_top-route-6 at 7b8daa9, release 1cc1684) | slow 484.9 to 554.9 ps, skew 69.9 ps. Fast 309.8 to 377.2 ps, skew 67.3 ps (ssa_top_drop-route-2, release 8738fb2); 482.1 to 642.9 ps and 160.8 ps in ssa_top_drop-route-1, whose tree hung the merge from the clock gates' root |
| Flat timing across the hierarchy | met in both modes at both corners | all four sessions pass (ssa_top-route-6 at 7b8daa9, release 1cc1684) | all four sessions pass: func at SS setup +3.9 ps and hold +19.1 ps, func at FF hold +5.5 ps (ssa_top_drop-route-2, release 8738fb2); −25.9 ps in func at SS in ssa_top_drop-route-1 |
| Static IR drop | 1.0% per partition, 2.0% top | tile 0.62% (ssa_tile-route-3 at 578fb4c), merge 0.74% (ssa_merge-route-4 at 578fb4c), top 1.62% (VDD) and 1.83% (VSS) at activation bank 3 (release 1cc1684), 1.61% on VDD in the `--only` run of ssa_top-route-6 at 7b8daa9 | tile 0.58% and 0.67% (ssa_tile_drop-route-1), merge as the base, top 1.62% (VDD) and 1.84% (VSS) at activation bank 3 (ssa_top_drop-route-2, release 8738fb2) |
| Router DRC, sign-off DRC and LVS | clean | tile and merge 0 markers, drc and lvs pass (ssa_tile-route-3 and ssa_merge-route-4 at 578fb4c). Top 0 router markers, lvs passes, drc open on M4.W.3 alone with 976 markers, all on the partitions' memories (ssa_top-route-6 at 7b8daa9 with signoff 1.6d, release 1cc1684) | tile 0 markers, drc and lvs pass; top 0 router markers after each route, lvs passes, drc open on M4.W.3 alone with 976 markers, all on the partitions' memories (ssa_top_drop-route-2, release 8738fb2) |
| Tile utilization (cells, taps, macros over the core) | about 50% base, 54% with the drop | 52.6% routed (ssa_tile-route-3 at 578fb4c) | 50.5% placed, 53.1% routed, under 54% (ssa_tile_drop-route-1) |
| Merge utilization | 46% | 46.2% placed, 48.2% routed (ssa_merge-route-4 at 578fb4c) | the base's merge |
| Channels between partitions | at most 12 um | 11.962 and 11.976 um between partitions, 8.6 to 10.3 um to the core edges (`scripts/check_floorplan.tcl`, ssa_top-route-6 at 7b8daa9) | 11.962 and 11.976 um, the base's by construction (`scripts/check_floorplan.tcl`, ssa_top_drop-route-2, release 8738fb2) |
| Top outline | about 2:1 | 366.8 x 188.9 um (1.94:1), west band 31.5 um wide at 47.4% after the change, against 49% at most (ssa_top-route-6 at 7b8daa9). 53.3% with the earlier 30 um band (ssa_top-route-4 at 3b30c3d) | the base's outline, west band 47.5% (ssa_top_drop-route-2, release 8738fb2) |
| SLVT share per level | at most 35% | tile 0.3% (ssa_tile-route-3 at 578fb4c), merge 0.2% (ssa_merge-route-4 at 578fb4c), top 0.5%, 94 of 18,319 cells (ssa_top-route-6 at 7b8daa9, release 1cc1684) | tile 0.3% (56 cells, ssa_tile_drop-route-1), top 0.5% (94 of 17,378 cells, ssa_top_drop-route-2), merge as the base (release 8738fb2) |
| Tile cells (estimate) | about 23,000 (drop about 24,800) | 19,773 synthesized, 21,704 routed, ROWS = 8 (ssa_tile-route-3 at 578fb4c) | 20,026 synthesized (+1.3%), 21,926 routed (ssa_tile_drop-route-1) |
| Merge cells (estimate) | about 19,000 | 27,668 synthesized, 31,620 routed (ssa_merge-route-4 at 578fb4c) | the base's merge |
| Top cells (estimate) | about 10,000 | 10,494 synthesized (release 8a9ef15, `runs/signoff.csv`), 11,576 placed (ssa_top-route-4 at 3b30c3d), 18,319 routed with its hold buffers (ssa_top-route-6 at 7b8daa9) | 10,773 synthesized (+2.7%), 11,797 placed, 17,378 routed with its hold buffers (ssa_top_drop-route-2, release 8738fb2); 18,970 routed in ssa_top_drop-route-1 |
| Scan shift through every chain | passes | tile 4 chains of 638 to 639 flops, merge 4 of 920, all 24 chains of the top shifted for 1,101 cycles each (`scripts/scan_shift.sh`, ssa_top-route-6 at 7b8daa9, release 1cc1684) | tile 4 chains of 659 to 660 flops, all 24 chains of the top shifted for 1,110 cycles each (ssa_tile_drop-route-1 and ssa_top_drop-route-2, release 8738fb2) |
| Drop abstracts against the base | the same pins and pin placement | the reference | tile and top LEF identical byte for byte to the base's committed LEF (ssa_tile_drop-route-1, ssa_top_drop-route-2, release 8738fb2); the rebuilt check passed 5 of 5 at both levels (the tile in the release, the top in `--only rebuilt` on its build once its new Liberty views were committed) |
| Power at the workload | none set | tile 28.2 mW, memories 20.9 mW (ssa_tile-route-3 at 578fb4c). Merge 93.5 mW, memories 79.1 mW (ssa_merge-route-4 at 578fb4c). Top 254.45 mW with the partitions (release 1cc1684, 254.5 mW in release 8a9ef15) | tile 28.4 mW (ssa_tile_drop signoff run), merge 93.3 mW (ssa_merge_drop), top 254.92 mW with the partitions (ssa_top_drop-route-2, release 8738fb2) |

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
| `make signoff` | both revisions, every level from its RTL to GDS with its hand-over views, `signoff run` at each level and the project's own checks (`scripts/signoff.sh`); release 1.0 (commit 8738fb2) took 5 h 35 min on the machine's 15 cores, with the drop top's checks run by hand beside the base top's, in the order that the script now follows |
| `make views`, `make views-LEVEL` | the base's hand-over views of every routed level (or one) in `build/views/LEVEL/`: GDS, LEF, Liberty for each corner, netlist, SPEF, the SDC of each mode and the scan definition, with a manifest (`scripts/views.sh`); the LEF, Liberty and scan files are committed under [views/](views/README.md) |
| `make drop-tree` | the drop's copy of the tree in `build/drop/tree`, the patches of `eco/` applied, with the base's routed merge and its views linked in |
| `make drop-TARGET` | any target below on the drop, in `build/drop/`, for example `make drop-place-ssa_tile`, `make drop-timing-ssa_top`, `make drop-views-ssa_tile` |
| `make place-LEVEL` | a level through detailed placement, under `build/LEVEL/`; the top on the routed partitions' views |
| `make timing-LEVEL` | a placed level through its clock tree, routing, GDS and timing on extracted parasitics |
| `make eco-ssa_top` | the routed top changed twice on its extracted parasitics (clock balance, hold, setup and slew repair, changed nets routed again, `flow/scripts/top_eco.tcl`), the second time on the extraction of the first result (flow variants `eco_first` and `eco`); after a router stop on a pin without access point (DRT-1231) the pin's nets lose their wires and a new session routes again (`flow/scripts/top_eco_access.tcl`); `make timing-ssa_top` times the second |
| `make abstract-LEVEL` | a level's LEF and its Liberty view for each corner |
| `make scan-shift-LEVEL` | gate-level shift through every scan chain of the level |
| `make flat-timing`, `make clock-skew` | timing, insertion delay and skew across the hierarchy on the routed levels |
| `make four-state` | the four-state run after reset |
| `python3 -m model.make_cases` | regenerates `tests/cases/` from the reference model |
| `tb/run.sh [TEST ...]` | builds the testbench with Verilator and runs it outside `signoff` |

`build/` can be a link to a cache folder. Every stage is rebuilt from the
committed files.
