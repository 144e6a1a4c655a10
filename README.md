# Snowmelt-SSA

Snowmelt-SSA is a sparse INT8 weight-stationary systolic matrix engine. For
one layer step it computes Y = X·W over 32 samples and 64 output columns from
weights packed in a compressed-sparse-column layout. Four array tiles of 8 x 4
PEs (`ssa_tile`) multiply, a merge-accumulate partition (`ssa_merge`) adds
their partial sums into 2,048 INT32 results, and the top (`ssa_top`) holds the
activation banks, the block sequencer, the register port and the drain. It is
implemented on ASAP7 for 1.06 GHz at the slow corner with
OpenROAD-flow-scripts, as three hardened levels.

![ssa_top after detailed routing and the change stage of commit 845cfcb, run ssa_top-route-3; the partitions are blank](runs/ssa_top-route-3-change3.png)

The documents are in [doc/](doc/index.rst): the interface (ports, registers,
load and drain formats), the partition contracts, the specification with its
floorplan and clocking, the design review, integration notes, the reference
model, the testbench and the constraints.

## Status

The design is not signed off as a whole. Both partitions are: `signoff run`
gave SIGNOFF PASS for `ssa_tile` (run ssa_tile-route-3) and for `ssa_merge`
(run ssa_merge-route-4), both with the RTL of commit 578fb4c. Rebuilt from
synthesis with the frozen outlines of commit d954069, both came out identical
byte for byte to those runs, and `signoff run` gave SIGNOFF PASS again for both
at commit d54a4eb.

The top is not signed off. Its latest layout is run ssa_top-route-3: built
from synthesis with the flow of commit 132f2d1 (twelve threads) on partition
views that state the kit's 320 ps transition limit on their pins, routed with
no router marker, then changed on its extracted parasitics by the stage of
commit 845cfcb (`flow/scripts/top_eco.tcl`: clock balance, slew repair on
extracted wires by `flow/scripts/eco_slew.tcl`, hold and setup repair, and 28
ps of hold kept on the input ports by `flow/scripts/eco_port_hold.tcl`) and
routed again with no marker. On that database the 15 checks of `signoff run
--only` that were run (all but drc, the function checks, faults and the
checks that compare records and levels) passed: setup +6.4 ps at SS, hold +5.7
ps at FF in both modes, slew at most 318.7 ps against 320 ps, ir drop 1.42%
(VDD) and 1.62% (VSS) against 2.0%, lvs. Of the project's checks, flat timing
across the hierarchy passes in all four sessions (hold down to +2.0 ps at
shift FF), and the clock check passes (skew 73.1 ps at SS); the west band is
at 53.2% after routing against 45% planned. The margins of hold and slew are
thin. The partitions' timing views read the hold of their input pins short: at
`scan_in[0]` of `ssa_tile` by 11.5 ps at FF, since `write_timing_model`
counted the pin's driving cell into the figure and leaves out the SDC's
derates. Since commit 911f40d the views are written without
`set_driving_cell`, as the plan asks (hold figures up 2.0 to 8.2 ps at FF and
5.0 to 21.3 ps at SS, setup down as much); the top above was built on the
earlier views and has not been rebuilt on these. The derates stay out of the
views; flat timing covers every pin with them. The whole `signoff run` of
that database passed every check that ended but drc, which fails only rule
M4.W.3: all of its 1,102 markers lie on the memories inside the partitions,
which the top's drc leaves empty (a 'tool:' row, with
`scripts/nested_macro_markers.py` standing in). A restart of the machine
stopped that run before its faults and record checks ended, so it gave no
verdict. `make signoff` has no end-to-end result yet (see the run record and
[signoff/pending](signoff/pending)). The final RTL drop has not arrived and is not built. The open items
stand in [signoff/pending](signoff/pending).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cycles per block within a pass | at most 32 | 32.00 | bench `test=workload` |
| Activation bank read to accumulator write | at most 22 cycles | 20 (21 for odd lanes), asserted in the RTL of each level | every bench run |
| Mutants caught, all and control | 85% and 70% | top 27/30 and 20/20, merge 30/30 and 20/20, tile 28/30 and 16/20 | `signoff --only mutants`, commit bde05d4 |
| Line and branch coverage | 90% each | 100% at every level | `signoff --only coverage`, commit bde05d4 |
| Tile setup and hold, 0.943 ns, SS and FF, 5% OCV, extracted | met | setup +38.1 ps, hold +5.3 ps (FF), both modes | ssa_tile-route-3 |
| Merge setup and hold | met | setup +3.8 ps, hold +6.3 ps (FF), both modes | ssa_merge-route-4 |
| Top setup and hold | met | signoff: setup +6.4 ps (SS), hold +5.7 ps (FF, both modes), every item run passed; flat: setup +3.9 ps (SS), hold +4.5 ps (func FF), +12.1 ps (shift SS), +2.0 ps (shift FF) | ssa_top-route-3 after the change of commit 845cfcb, signoff and `scripts/flat_timing.tcl` |
| Insertion delay, skew | at most 595 ps, within 100 ps across the hierarchy | slow corner 480.6 to 553.6 ps, skew 73.1 ps; fast 313.5 to 375.4 ps, skew 61.9 ps | ssa_top-route-3 (change of 845cfcb), `scripts/clock_hierarchy.tcl` |
| Flat timing across the hierarchy | met in both modes at both corners | all four sessions pass | ssa_top-route-3 (change of 845cfcb), `scripts/flat_timing.tcl` |
| Static IR drop | 1.0% per partition, 2.0% top | tile 0.62%, merge 0.74%, top 1.42% (VDD) and 1.62% (VSS), worst at the activation banks | ssa_tile-route-3, ssa_merge-route-4, ssa_top-route-3 (change of 845cfcb) |
| Router DRC, sign-off DRC and LVS | clean | tile and merge 0 markers, sign-off drc and lvs passed; top 0 router markers and lvs passed (change of 845cfcb); top sign-off drc fails only M4.W.3, all 1,102 markers on the partitions' memories (a 'tool:' row) | ssa_tile-route-3, ssa_merge-route-4, ssa_top-route-3 (change of 845cfcb) |
| Tile utilization (cells, taps, macros over the core) | about 50% base, 54% with the drop | 52.6% routed | ssa_tile-route-3 |
| Merge utilization | 46% | 46.2% placed, 48.2% routed | ssa_merge-route-4 |
| Channels between partitions | at most 12 um | 11.962 and 11.976 um between partitions, 10.0 to 10.3 um to the core edges | ssa_top-route-3, `scripts/check_floorplan.tcl` |
| Top outline | about 2:1 | 366.8 x 188.9 um (1.94:1); west band 44.2% placed, 53.2% routed (over 49%) | ssa_top-route-3 |
| SLVT share per level | at most 35% | tile 0.3%, merge 0.2%, top 0.4% | ssa_tile-route-3, ssa_merge-route-4, ssa_top-route-3 (change of 845cfcb) |
| Tile cells | about 23,000 | 21,704 routed (ROWS = 8) | ssa_tile-route-3 |
| Merge cells | about 19,000 | 31,620 routed | ssa_merge-route-4 |
| Scan shift through every chain | passes | tile 4 x 638-639 flops, merge 4 x 920, top 24 chains (1,101 cycles) pass | `scripts/scan_shift.sh` on the routed levels, ssa_top-route-3 (every change, the last of commit 845cfcb) |
| Power at the workload | none set | tile 28.2 mW (memories 20.9 mW), merge 93.5 mW (memories 79.1 mW), top 255.2 mW with the partitions (memories and partitions 245.9 mW) | ssa_tile-route-3, ssa_merge-route-4, ssa_top-route-3 |

The run records are in [runs/](runs/), with their table in
[runs/runs.csv](runs/runs.csv).

## RTL freeze

The RTL is frozen at the RTL of commit 578fb4c, which every signed-off layout
was built from. The partitions' pin placement (`flow/ssa_tile/pins.tcl`,
`flow/ssa_merge/pins.tcl`) and the outlines of every level (the die and core
areas in `flow/*/config.mk`, stated in the specification, section Floorplan)
are frozen with it. A later change to any of them needs a reason from a
report, a review or a failing test, given in its commit and in `runs/`. The
final RTL drop is built into the same outlines and pins. Coverage runs in CI
from the freeze on.

## Building and testing

The project needs the tools of the machine image: `signoff` (the sign-off
command, which judges every level), OpenROAD-flow-scripts with the asap7
platform in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3.

The test command, which CI runs on every landing:

    make ci

It runs the reference model's self-test, the four-state run
(`scripts/four_state.sh`), the reset structure check
(`scripts/reset_structure.py`) and `signoff run --only
lock,design,bench,coverage,mutants` at every level, and beside them the tile and the
merge through placement, each with the floorplan check
(`scripts/check_floorplan.tcl`) and `signoff run --early` on its placed
database, and the top's synthesis on the partitions' placed views with
`signoff run --early` on its netlist. Other targets:

| Target | What it builds |
|---|---|
| `make signoff` | every level from its RTL to GDS, `signoff run` at each level and the own checks below (`scripts/signoff.sh`); the partitions' sign-off runs beside the top's layout; several hours, not yet timed end to end |
| `make place-LEVEL` | a level through detailed placement, under `build/LEVEL/`; the top on the routed partitions' views |
| `make timing-LEVEL` | a placed level through its clock tree, routing, GDS and timing on extracted parasitics |
| `make eco-ssa_top` | the routed top changed on its extracted parasitics: clock balance, hold, setup and slew repair, changed nets routed again (`flow/scripts/top_eco.tcl`, results under the flow variant `eco`); `make timing-ssa_top` times this database |
| `make abstract-LEVEL` | a partition's LEF and its Liberty view for each corner, from its routed database |
| `make scan-shift-LEVEL` | gate-level shift through every scan chain of the level |
| `make flat-timing`, `make clock-skew` | timing, insertion delay and skew across the hierarchy on the routed levels |
| `make four-state` | the four-state run after reset |
| `python3 -m model.make_cases` | regenerates `tests/cases/` from the reference model |
| `tb/run.sh [TEST ...]` | builds the testbench with Verilator and runs it outside `signoff` |

`build/` can be a link to a cache folder. Every stage is rebuilt from the
committed files.
