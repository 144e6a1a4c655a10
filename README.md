# Snowmelt-SSA

Snowmelt-SSA is a sparse INT8 weight-stationary systolic matrix engine. For
one layer step it computes Y = X·W over 32 samples and 64 output columns from
weights packed in a compressed-sparse-column layout. Four array tiles of 8 x 4
PEs (`ssa_tile`) multiply, a merge-accumulate partition (`ssa_merge`) adds
their partial sums into 2,048 INT32 results, and the top (`ssa_top`) holds the
activation banks, the block sequencer, the register port and the drain. It is
implemented on ASAP7 for 1.06 GHz at the slow corner with
OpenROAD-flow-scripts, as three hardened levels.

![ssa_top after detailed routing and the change stage, run ssa_top-route-6 (flow of commit 7b8daa9); the partitions are blank](runs/ssa_top-route-6.png)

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
at commit d54a4eb, and again in the release runs of commits 9da4690, 76101a8
and f466caf (run record of ssa_top-route-4) and 8a9ef15, 0f9530e and 1cc1684
(run record of ssa_top-route-6), where their layouts gave the same timing figures and their
own checks passed.

The top is not signed off. Its flow changed in commit 7b8daa9 (run
ssa_top-route-6): the west band's registers hang from a clock root of their
own, the band is 31.5 um wide in the same outline, the tree's root nets take
no rule of wider wires, the change stage buffers the endpoints of an input
port whose own net cannot take another hold buffer, and the change stage runs
twice, the second time on the extraction of its first result. Run
ssa_top-route-6 was built with that flow outside `make signoff`, from the
placement of ssa_top-route-5 on the partitions of ssa_top-route-4, and routed
and changed with no router marker. On it:

- `signoff run --only` with every check but drc, the function checks that CI
  runs (design, bench, coverage, mutants), faults, record and levels:
  21 checks passed, among them slack (setup +14.4 ps at SS, hold +7.8 ps at
  FF in both modes), electrical (slew at most 318.5 ps against 320 ps), ir
  (1.61% on VDD and 1.83% on VSS against 2.0%) and lvs.
- `signoff run --only drc` (signoff 1.6d, 2,642 s): OPEN, on rule M4.W.3
  alone, its 'tool:' row in [signoff/pending](signoff/pending); the other
  three items passed. All 976 markers lie on the memories inside the
  partitions, which the top's drc leaves empty
  (`scripts/nested_macro_markers.py`, which stands in, passes), as on
  ssa_top-route-3 with 1,102.
- The project's checks: the floorplan check passes all its items (west band
  47.4%), flat timing across the hierarchy passes in all four sessions (setup
  +3.9 ps, hold +18.9 ps at SS and +5.6 ps at FF), the clock check passes (at
  most 558.4 ps, skew 76.6 ps at SS and 73.8 ps at FF), and scan shift through
  the 24 chains passes.

The first pass of that change stage alone had left two merge inputs over the
slew limit (345.0 ps), as its new wires added coupling to nets it had not
touched; the second pass mends them. The previous flow (commit 76101a8, run
ssa_top-route-4) passed 23 sign-off checks, flat timing and the clock check,
but failed the floorplan check with the west band at 53.3%; run
ssa_top-route-5 (regional roots for both bands) failed hold and the clock
check. The records of those runs give the diagnosis.

`make signoff` from a clean clone of commit 1cc1684 ran end to end in 1 h 48
min on 2026-12-22 (its section in the record of ssa_top-route-6). It rebuilt
every level with the same timing figures as before and wrote each level's
hand-over views, which `signoff run`'s rebuilt check found equal to those
committed under [views/](views/README.md) at every level. 21 of its 22 steps
passed: both partitions' SIGNOFF PASS and own checks, the top's layout and
views, scan shift, floorplan and SLVT checks, the stand-in check of the drc
markers, the four-state run, the reset structure check, flat timing and the
clock check. The top's `signoff run` gave SIGNOFF OPEN: 31 checks passed
(among them lock, levels, record, rebuilt, faults, mutants, coverage and power
at 254.45 mW with the partitions) and drc was open on the 'tool:' row of rule
M4.W.3 alone, tried again with signoff 1.6d: the same 976 markers, all on the
memories inside the partitions. `make signoff` accepts only SIGNOFF PASS, so
it fails on the top's sign-off, and the design is not signed off. The release
runs of commits 0f9530e (4 h 25 min) and 8a9ef15 (4 h 15 min) before it, on
another machine, gave the same layouts and verdicts, except that the top's
record check of 8a9ef15 failed, as no row of figures was committed then.
Between those releases and this one, the top's clock balance came to find each
memory's clock region by the regional roots' own test (commits fa5e086 and
4ae7002), the stock flow's finish stage stopped writing a level's GDS again on
every call (61e8aa7), and the hand-over views came in (e2924f1, 9805ca6,
9540095).

The final RTL drop has not arrived and is not built. The open items stand in
[signoff/pending](signoff/pending).

Known weaknesses, all within the limits but listed here: the top's hold slack
is +5.6 ps at FF in flat timing and +7.8 ps in its sign-off; its worst slew is
318.5 ps against 320 ps; its static IR drop on VSS is 1.83% against 2.0%; the
tile's hold slack is +5.3 ps at FF. The model writer gives the timing groups
of the top's `cfg_rst_n` in an order that differed between each two of the
last three builds; the hand-over Liberty views are written in a sorted order
(`scripts/liberty_order.py`), which the release of commit 1cc1684 found equal
to the committed ones.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cycles per block within a pass | at most 32 | 32.00 | bench `test=workload` |
| Activation bank read to accumulator write | at most 22 cycles | 20 (21 for odd lanes), asserted in the RTL of each level | every bench run |
| Mutants caught, all and control | 85% and 70% | top 27/30 and 20/20, merge 30/30 and 20/20, tile 28/30 and 16/20 | `signoff --only mutants`, commit bde05d4 |
| Line and branch coverage | 90% each | 100% at every level | `signoff --only coverage`, commit bde05d4 |
| Tile setup and hold, 0.943 ns, SS and FF, 5% OCV, extracted | met | setup +38.1 ps, hold +5.3 ps (FF), both modes | ssa_tile-route-3 |
| Merge setup and hold | met | setup +3.8 ps, hold +6.3 ps (FF), both modes | ssa_merge-route-4 |
| Top setup and hold | met | signoff: setup +14.4 ps (SS), hold +7.8 ps (FF, both modes), slew at most 318.5 ps against 320 ps; flat: setup +3.9 ps (SS), hold +18.9 ps (SS) and +5.6 ps (FF) in both modes | ssa_top-route-6 (flow of 7b8daa9), `signoff run --only` and `scripts/flat_timing.tcl` |
| Insertion delay, skew | at most 595 ps, within 100 ps across the hierarchy | slow corner 481.8 to 558.4 ps, skew 76.6 ps; fast 321.9 to 395.8 ps, skew 73.8 ps | ssa_top-route-6, `scripts/clock_hierarchy.tcl` |
| Flat timing across the hierarchy | met in both modes at both corners | all four sessions pass | ssa_top-route-6, `scripts/flat_timing.tcl` |
| Static IR drop | 1.0% per partition, 2.0% top | tile 0.62%, merge 0.74%, top 1.62% (VDD) and 1.83% (VSS), worst at activation bank 3 | ssa_tile-route-3, ssa_merge-route-4, ssa_top-route-6 in the release run of 8a9ef15 (1.61% on VDD in the `--only` run of the same database) |
| Router DRC, sign-off DRC and LVS | clean | tile and merge 0 markers, sign-off drc and lvs passed; top 0 router markers and lvs passed; top sign-off drc open only on M4.W.3, all 976 markers on the partitions' memories (a 'tool:' row) | ssa_tile-route-3, ssa_merge-route-4, ssa_top-route-6 |
| Tile utilization (cells, taps, macros over the core) | about 50% base, 54% with the drop | 52.6% routed | ssa_tile-route-3 |
| Merge utilization | 46% | 46.2% placed, 48.2% routed | ssa_merge-route-4 |
| Channels between partitions | at most 12 um | 11.962 and 11.976 um between partitions, 8.6 to 10.3 um to the core edges | ssa_top-route-6, `scripts/check_floorplan.tcl` |
| Top outline | about 2:1 | 366.8 x 188.9 um (1.94:1); west band 31.5 um wide in the same outline, 47.4% after the change (49% at most); with the previous flow's 30 um band 53.3% | ssa_top-route-6; ssa_top-route-4 |
| SLVT share per level | at most 35% | tile 0.3%, merge 0.2%, top 0.5% (94 of 18,319 cells) | ssa_tile-route-3, ssa_merge-route-4, ssa_top-route-6 |
| Tile cells | about 23,000 | 21,704 routed (ROWS = 8) | ssa_tile-route-3 |
| Merge cells | about 19,000 | 31,620 routed | ssa_merge-route-4 |
| Scan shift through every chain | passes | tile 4 x 638-639 flops, merge 4 x 920, top 24 chains (1,101 cycles) pass | `scripts/scan_shift.sh` on the routed levels, ssa_top-route-6 |
| Power at the workload | none set | tile 28.2 mW (memories 20.9 mW), merge 93.5 mW (memories 79.1 mW), top 254.5 mW with the partitions | ssa_tile-route-3, ssa_merge-route-4, ssa_top-route-6 in the release run of 8a9ef15 |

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
| `make signoff` | every level from its RTL to GDS with its hand-over views, `signoff run` at each level and the own checks below (`scripts/signoff.sh`); the partitions' sign-off runs beside the top's layout; 1 h 48 min on the machine's 15 cores (release run of commit 1cc1684) |
| `make place-LEVEL` | a level through detailed placement, under `build/LEVEL/`; the top on the routed partitions' views |
| `make timing-LEVEL` | a placed level through its clock tree, routing, GDS and timing on extracted parasitics |
| `make eco-ssa_top` | the routed top changed on its extracted parasitics: clock balance, hold, setup and slew repair, changed nets routed again (`flow/scripts/top_eco.tcl`), twice, the second time on the extraction of the first result (flow variants `eco_first` and `eco`); `make timing-ssa_top` times the second |
| `make abstract-LEVEL` | a level's LEF and its Liberty view for each corner: a partition's from its routed database, the top's from its database after the change |
| `make views`, `make views-LEVEL` | the hand-over views of every routed level (or one) in `build/views/LEVEL/`: GDS, LEF, Liberty for each corner, netlist, SPEF, the SDC of each mode and the scan definition, with a manifest (`scripts/views.sh`); the LEF, Liberty and scan files are committed under `views/` |
| `make scan-shift-LEVEL` | gate-level shift through every scan chain of the level |
| `make flat-timing`, `make clock-skew` | timing, insertion delay and skew across the hierarchy on the routed levels |
| `make four-state` | the four-state run after reset |
| `python3 -m model.make_cases` | regenerates `tests/cases/` from the reference model |
| `tb/run.sh [TEST ...]` | builds the testbench with Verilator and runs it outside `signoff` |

`build/` can be a link to a cache folder. Every stage is rebuilt from the
committed files.
