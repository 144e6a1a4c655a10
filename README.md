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

![ssa_top after detailed routing and the change stage, run ssa_top-route-7 (build of commit 5c13e9a, change stage of commit fb058c0); the partitions are blank](runs/ssa_top-route-7.png)

The documents are in [doc/](doc/index.rst): the interface (ports, registers,
load and drain formats), the partition contracts, the specification with its
floorplan and clocking, the design review, integration notes, the reference
model, the testbench and the constraints.

## Status

The design is not signed off. Every partition of both revisions gives
SIGNOFF PASS, and both tops give SIGNOFF OPEN on their drc 'tool:' row (rule
M4.W.3) alone. All markers of that rule lie on the memories inside the
partitions, which the top's drc leaves empty (976 at the base, 1,236 at the
drop, `scripts/nested_macro_markers.py`), and every other check of both tops
passes, as do the project's own checks at every level. `make signoff`
accepts only SIGNOFF PASS, so its two top steps fail on that row. The open
items stand in [signoff/pending](signoff/pending), and the history of the
runs and releases in [runs/history.rst](runs/history.rst).

Since release 1.0 (commit 8738fb2), the top's RTL catches `core_rst_n` once
in `core_clk` (commit c4f36b9). With two synchronizers, a reset pulse shorter
than a cycle in mid-drain could let a beat of the abandoned drain leave the
drain port. Both tops were rebuilt with it, and the change stage now also
splits clock leaves whose register pins pass 56 ps of slew at SS (commit
fb058c0), after the base top's first sign-off of that build failed its
clocks check on seven clock pins over 60 ps at the typical corner. The
figures of both tops come from that build (runs ssa_top-route-7 and
ssa_top_drop-route-3), made from a clean clone of commit 5c13e9a with the
release script's commands run by hand, the partitions first and both tops
side by side. The partitions came out with the same views as before, so
their figures stand. The partitions were signed off in that build, the tops
at commit cb790d8 with `--record`. Release 1.1, `make signoff` from a clean clone of
commit 0e55bef with commit 5206d78 checked out before any stage that reads
its changes, built every level of both revisions again byte for byte equal
to that build, with equal views, in 2 h 21 min: 41 of 43 steps passed, every
partition SIGNOFF PASS, `ssa_top` SIGNOFF OPEN (31 checks passed) and
`ssa_top_drop` SIGNOFF OPEN (32 checks passed) on the drc row alone, and
every own check passed (runs/history.rst, section Core reset mend).

In the table, a run is named by its record in `runs/` and the commit it was
built at: ssa_tile-route-3 and ssa_merge-route-4 from the RTL of commit
578fb4c. "Release 1cc1684" and "release 8738fb2" (release 1.0) are runs of
`make signoff` from a clean clone of that commit, which gave again each
figure that they are named beside. In the drop's column, ssa_tile_drop-route-1
is the tile's build by the `make signoff` run of commit 21fc8bc, built again
byte for byte by release 1.0 and with the same views by the build of commit
5c13e9a. The tops' figures are those of ssa_top-route-7 and
ssa_top_drop-route-3 and their sign-off runs.

| Target | Specification | Base (revision 1) | Drop (revision 2) |
|---|---|---|---|
| Cycles per block within a pass | at most 32 | 32.00, bench `test=workload` (release 1cc1684, record check) | 32, bench `test=workload` of the drop's bench (record figures of the signoff runs of ssa_tile_drop, ssa_merge_drop and ssa_top_drop) |
| Activation bank read to accumulator write | at most 22 cycles | 20 (21 for odd lanes), asserted in the RTL of each level (every bench run of release 1cc1684) | 20 (21 for odd lanes), asserted in the drop's RTL in every run of its bench (the same signoff runs) |
| Mutants caught, all and control | 85% and 70% | top 26/30 and 20/20 (signoff run of ssa_top-route-7), merge 30/30 and 20/20, tile 28/30 and 16/20 (`signoff --only mutants` at commit bde05d4) | top 26/30 and 20/20 (signoff run of ssa_top_drop-route-3), tile 28/30 and 16/20, merge 30/30 and 20/20 (release 8738fb2). The tops' survivors: a merge bank read in every cycle, tile 0's `out_last` stuck at 1, a memory clocked on the falling edge, which change no port, and the core reset's held second cycle lost, which shows only when the synchronizer resolves a pulse into one cycle; the reset pulse bench catches it, but sign-off does not run that bench (doc/verification.rst, section Mutants) |
| Line and branch coverage | 90% each | 100% at every level (tops: signoff runs of ssa_top-route-7; partitions: `signoff --only coverage` at commit bde05d4) | 100% at every level (top: signoff run of ssa_top_drop-route-3; partitions: release 8738fb2) |
| Tile setup and hold, 0.943 ns, SS and FF, 5% OCV, extracted | met | setup +38.1 ps, hold +5.3 ps (FF), both modes (ssa_tile-route-3 at 578fb4c, release 1cc1684) | setup +18.6 ps, hold +5.4 ps (FF), both modes; product stage +31.5 ps (ssa_tile_drop-route-1, built by the make signoff run of 21fc8bc); SIGNOFF PASS |
| Merge setup and hold | met | setup +3.8 ps, hold +6.3 ps (FF), both modes (ssa_merge-route-4 at 578fb4c, release 1cc1684) | the base's merge; `signoff/ssa_merge_drop.toml` SIGNOFF PASS on it (29 checks) |
| Top setup and hold | met | sign-off: setup +8.3 ps (SS), hold +8.0 ps (FF, both modes), slew at most 308.7 ps against 320 ps. Flat: setup +2.3 ps (SS, `dr_ready` to `dr_data`), hold +18.8 ps (SS) and +5.6 ps (FF) (ssa_top-route-7) | sign-off: setup +20.5 ps (SS), hold +5.4 ps (FF), both modes, slew at most 287.2 ps. Flat: setup +3.9 ps, hold +19.3 ps (SS) and +5.4 ps (FF) (ssa_top_drop-route-3) |
| Insertion delay, skew | at most 595 ps, within 100 ps across the hierarchy | slow 485.6 to 549.0 ps, skew 63.3 ps. Fast 316.7 to 373.4 ps, skew 56.7 ps; clock-pin slew at most 49.9 ps at TT against 60 ps (ssa_top-route-7) | slow 498.4 to 552.0 ps, skew 53.5 ps. Fast 334.0 to 376.8 ps, skew 42.8 ps; clock-pin slew at most 40.6 ps at TT (ssa_top_drop-route-3) |
| Flat timing across the hierarchy | met in both modes at both corners | all four sessions pass (ssa_top-route-7) | all four sessions pass (ssa_top_drop-route-3) |
| Static IR drop | 1.0% per partition, 2.0% top | tile 0.62% (ssa_tile-route-3 at 578fb4c), merge 0.74% (ssa_merge-route-4 at 578fb4c), top 1.62% (VDD) and 1.83% (VSS) at activation bank 3 (ssa_top-route-7) | tile 0.58% and 0.67% (ssa_tile_drop-route-1), merge as the base, top 1.62% (VDD) and 1.83% (VSS) at activation bank 3 (ssa_top_drop-route-3) |
| Router DRC, sign-off DRC and LVS | clean | tile and merge 0 markers, drc and lvs pass (ssa_tile-route-3 and ssa_merge-route-4 at 578fb4c). Top 0 router markers, lvs passes, drc open on M4.W.3 alone with 976 markers, all on the partitions' memories (ssa_top-route-7, signoff 1.6d) | tile 0 markers, drc and lvs pass; top 0 router markers after each route, lvs passes, drc open on M4.W.3 alone with 1,236 markers, all on the partitions' memories (ssa_top_drop-route-3) |
| Tile utilization (cells, taps, macros over the core) | about 50% base, 54% with the drop | 52.6% routed (ssa_tile-route-3 at 578fb4c) | 50.5% placed, 53.1% routed, under 54% (ssa_tile_drop-route-1) |
| Merge utilization | 46% | 46.2% placed, 48.2% routed (ssa_merge-route-4 at 578fb4c) | the base's merge |
| Channels between partitions | at most 12 um | 11.962 and 11.976 um between partitions, 8.6 to 10.3 um to the core edges (`scripts/check_floorplan.tcl`, ssa_top-route-6 at 7b8daa9) | 11.962 and 11.976 um, the base's by construction (`scripts/check_floorplan.tcl`, ssa_top_drop-route-2, release 8738fb2) |
| Top outline | about 2:1 | 366.8 x 188.9 um (1.94:1), west band 31.5 um wide at 47.5% after the change, against 49% at most (ssa_top-route-7). 53.3% with the earlier 30 um band (ssa_top-route-4 at 3b30c3d) | the base's outline, west band 48.2% (ssa_top_drop-route-3) |
| SLVT share per level | at most 35% | tile 0.3% (ssa_tile-route-3 at 578fb4c), merge 0.2% (ssa_merge-route-4 at 578fb4c), top 0.6%, 115 of 18,484 cells (ssa_top-route-7) | tile 0.3% (56 cells, ssa_tile_drop-route-1), top 0.6% (107 of 18,324 cells, ssa_top_drop-route-3), merge as the base |
| Tile cells (estimate) | about 23,000 (drop about 24,800) | 19,773 synthesized, 21,704 routed, ROWS = 8 (ssa_tile-route-3 at 578fb4c) | 20,026 synthesized (+1.3%), 21,926 routed (ssa_tile_drop-route-1) |
| Merge cells (estimate) | about 19,000 | 27,668 synthesized, 31,620 routed (ssa_merge-route-4 at 578fb4c) | the base's merge |
| Top cells (estimate) | about 10,000 | 10,491 synthesized, 18,484 routed with its hold buffers (ssa_top-route-7); 11,576 placed in ssa_top-route-4 at 3b30c3d | 10,770 synthesized (+2.7%), 18,324 routed with its hold buffers (ssa_top_drop-route-3); 17,378 in ssa_top_drop-route-2 |
| Scan shift through every chain | passes | tile 4 chains of 638 to 639 flops, merge 4 of 920, all 24 chains of the top shifted for 1,101 cycles each (`scripts/scan_shift.sh`, ssa_top-route-7) | tile 4 chains of 659 to 660 flops, all 24 chains of the top shifted for 1,110 cycles each (ssa_tile_drop-route-1, ssa_top_drop-route-3) |
| Drop abstracts against the base | the same pins and pin placement | the reference | tile and top LEF identical byte for byte to the base's committed LEF; the rebuilt check passed 5 of 5 at both levels (ssa_tile_drop-route-1 in the build of commit 5c13e9a, ssa_top_drop-route-3) |
| Power at the workload | none set | tile 28.2 mW, memories 20.9 mW (ssa_tile-route-3 at 578fb4c). Merge 93.5 mW, memories 79.1 mW (ssa_merge-route-4 at 578fb4c). Top 254.41 mW with the partitions (ssa_top-route-7) | tile 28.4 mW (ssa_tile_drop signoff run), top 254.53 mW with the partitions (ssa_top_drop-route-3) |

Known weaknesses, all within the limits: the base top's flat setup slack is
+2.3 ps at SS on the port path from `dr_ready`, its flat hold slack +5.6 ps
at FF, the drop top's hold slack +5.4 ps at FF, the drop's west band holds
48.2% against 49%, the static IR drop on VSS is 1.83% against 2.0% at both
tops, and the tile's hold slack is +5.3 ps at FF. The tops' mutant checks
catch 26 of 30, the bar. The model writer gives the timing groups of the
top's `cfg_rst_n` in an order that differed between builds, so the hand-over
Liberty views are written in a sorted order (`scripts/liberty_order.py`).

## RTL freeze

The RTL was frozen at the RTL of commit 578fb4c. One change has come in
since, with its reason: the top's reset control of commit c4f36b9, after a
reset pulse in mid-drain let a drain beat out (the reset pulse bench and
run record ssa_top-route-7). The partitions' RTL is still that of the
freeze. The partitions' pin placement (`flow/ssa_tile/pins.tcl`,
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
(`scripts/reset_structure.py`), the reset pulse bench of both revisions
(`scripts/reset_pulse.sh`) and `signoff run --only
lock,design,bench,coverage,mutants` at every level of both revisions. Beside
them it takes the base's tile and merge and the drop's tile through
placement, each with the floorplan check (`scripts/check_floorplan.tcl`) and
`signoff run --early` on its placed database, and the top's synthesis on the
partitions' placed views with `signoff run --early` on its netlist. Other
targets:

| Target | What it builds |
|---|---|
| `make signoff` | both revisions, every level from its RTL to GDS with its hand-over views, `signoff run` at each level and the project's own checks (`scripts/signoff.sh`); release 1.1 (commit 5206d78) took 2 h 21 min on the machine's 15 cores in the script's order, release 1.0 (commit 8738fb2) 5 h 35 min with the drop top's checks run by hand |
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
| `make reset-pulse` | a core reset pulse shorter than a cycle in mid-drain, in three runs under Icarus (`tb/reset/ssa_reset_pulse_tb.sv`) |
| `python3 -m model.make_cases` | regenerates `tests/cases/` from the reference model |
| `tb/run.sh [TEST ...]` | builds the testbench with Verilator and runs it outside `signoff` |

`build/` can be a link to a cache folder. Every stage is rebuilt from the
committed files.
