# Snowmelt-SSA

Snowmelt-SSA is a sparse INT8 weight-stationary systolic matrix engine. For
one layer step it computes Y = X·W over 32 samples and 64 output columns from
weights packed in a compressed-sparse-column layout. Four array tiles of 8 x 4
PEs (`ssa_tile`) multiply, a merge-accumulate partition (`ssa_merge`) adds
their partial sums into 2,048 INT32 results, and the top (`ssa_top`) holds the
activation banks, the block sequencer, the register port and the drain. It is
implemented on ASAP7 for 1.06 GHz at the slow corner with
OpenROAD-flow-scripts, as three hardened levels.

![ssa_top after detailed routing and the change stage, run ssa_top-route-4 (commit 3b30c3d); the partitions are blank](runs/ssa_top-route-4.png)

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
at commit d54a4eb, and again in the release runs of commits 9da4690 and
76101a8 (run record of ssa_top-route-4), where their layouts gave the same
timing figures.

The top is not signed off. Its latest layout is run ssa_top-route-4, built
at commit 3b30c3d from placement on (twelve threads) on the partition views
of commit 911f40d, which are written without `set_driving_cell`, and with the
partitions of the release run below. It routed with no marker, and was
changed on its extracted parasitics by the stage of `flow/scripts/top_eco.tcl`
(clock balance, slew repair by `flow/scripts/eco_slew.tcl`, hold and setup
repair, 28 ps of hold kept on the input ports by
`flow/scripts/eco_port_hold.tcl`; `dr_ready` kept 27.3 ps, since one buffer
more would have missed setup) and routed again with no marker. On that
database `signoff run --only`, with drc, faults, record and the function
checks that CI runs (design, bench, coverage, mutants) left out, passed 23
checks, among them slack, electrical (slew at most 317.4
ps against 320 ps), ir (1.42% on VDD, 1.62% on VSS against 2.0%), lvs,
gatesim and levels; goals failed there only because bench was left out, and
passed in a run of bench and goals. Setup +13.8 ps at SS, hold +4.3 ps at FF
in both modes, 255.3 mW. Of the project's checks, flat timing across the hierarchy passes in
all four sessions (setup +3.9 ps, hold +6.8 ps at SS and +4.3 ps at FF), the
clock check passes (at most 559.9 ps, skew 59.7 ps at SS), scan shift
through the 24 chains passes, and the west band is at 53.3% against 45%
planned, the one failing item of the floorplan check. The margins of hold
are thin. The views carry no derate; flat timing covers every pin with them.

A clock tree with regional roots for the west band's and the drain band's
registers, clock gates moved to their registers and a west band of 31.5 um
(commits 7ac594d and ae85a79) were built through detailed routing and the
change stage as run ssa_top-route-5. The floorplan check passed there (west
band 48.2%) and the hold buffers fell from 8,060 to 3,956, but flat timing
failed hold at the fast corner (-24.4 ps, on a scan link between the two
regions, and up to -8.4 ps from the merge into the drain port) and the clock
check failed at the slow corner (601.7 ps, skew 146.0 ps). The flow is back
to that of ssa_top-route-4 (commit 76101a8) since the commit that records
that run; the diagnosis and the next steps are in its record.

`make signoff` has no end-to-end result. From a clean clone of commit 9da4690
it gave SIGNOFF PASS for both partitions, and their own checks passed; the
top's global routing then failed on a scan link drawn across the merge, which
commit 3b30c3d mends (run ssa_top-route-4 above). From a clean clone of commit
76101a8 it gave SIGNOFF PASS for both partitions again, with the same layout
figures and own checks passing; the top's layout, whose placement and clock
tree came out identical to ssa_top-route-4, was stopped in detailed routing,
since its sign-off could not have ended before this session had to land (see
the run record of ssa_top-route-4 and [signoff/pending](signoff/pending)).
Sign-off drc of the top was last run on ssa_top-route-3 (change of commit
845cfcb), where it failed only rule M4.W.3: all of its 1,102 markers lie on
the memories inside the partitions, which the top's drc leaves empty (a
'tool:' row, with `scripts/nested_macro_markers.py` standing in). It has not been run on
ssa_top-route-4. The final RTL drop has not arrived and is not built. The
open items stand in [signoff/pending](signoff/pending).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cycles per block within a pass | at most 32 | 32.00 | bench `test=workload` |
| Activation bank read to accumulator write | at most 22 cycles | 20 (21 for odd lanes), asserted in the RTL of each level | every bench run |
| Mutants caught, all and control | 85% and 70% | top 27/30 and 20/20, merge 30/30 and 20/20, tile 28/30 and 16/20 | `signoff --only mutants`, commit bde05d4 |
| Line and branch coverage | 90% each | 100% at every level | `signoff --only coverage`, commit bde05d4 |
| Tile setup and hold, 0.943 ns, SS and FF, 5% OCV, extracted | met | setup +38.1 ps, hold +5.3 ps (FF), both modes | ssa_tile-route-3 |
| Merge setup and hold | met | setup +3.8 ps, hold +6.3 ps (FF), both modes | ssa_merge-route-4 |
| Top setup and hold | met | signoff: setup +13.8 ps (SS), hold +4.3 ps (FF, both modes), slew at most 317.4 ps against 320 ps; flat: setup +3.9 ps (SS), hold +6.8 ps (SS) and +4.3 ps (FF) in both modes | ssa_top-route-4 (commit 3b30c3d), signoff and `scripts/flat_timing.tcl` |
| Insertion delay, skew | at most 595 ps, within 100 ps across the hierarchy | slow corner 500.2 to 559.9 ps, skew 59.7 ps; fast 325.0 to 385.2 ps, skew 60.2 ps | ssa_top-route-4, `scripts/clock_hierarchy.tcl` |
| Flat timing across the hierarchy | met in both modes at both corners | all four sessions pass | ssa_top-route-4, `scripts/flat_timing.tcl` |
| Static IR drop | 1.0% per partition, 2.0% top | tile 0.62%, merge 0.74%, top 1.42% (VDD) and 1.62% (VSS), worst at the activation banks | ssa_tile-route-3, ssa_merge-route-4, ssa_top-route-4 |
| Router DRC, sign-off DRC and LVS | clean | tile and merge 0 markers, sign-off drc and lvs passed; top 0 router markers and lvs passed; top sign-off drc fails only M4.W.3, all 1,102 markers on the partitions' memories (a 'tool:' row) | ssa_tile-route-3, ssa_merge-route-4, ssa_top-route-4 (drc on ssa_top-route-3, change of 845cfcb) |
| Tile utilization (cells, taps, macros over the core) | about 50% base, 54% with the drop | 52.6% routed | ssa_tile-route-3 |
| Merge utilization | 46% | 46.2% placed, 48.2% routed | ssa_merge-route-4 |
| Channels between partitions | at most 12 um | 11.962 and 11.976 um between partitions, 10.0 to 10.3 um to the core edges | ssa_top-route-4, `scripts/check_floorplan.tcl` |
| Top outline | about 2:1 | 366.8 x 188.9 um (1.94:1); west band 53.0% routed, 53.3% after the change (over 49%); 48.2% with regional clock roots and a 31.5 um band, whose top failed hold and the clock check | ssa_top-route-4; ssa_top-route-5 (commit ae85a79) |
| SLVT share per level | at most 35% | tile 0.3%, merge 0.2%, top 0.4% (91 of 20,694 cells) | ssa_tile-route-3, ssa_merge-route-4, ssa_top-route-4 |
| Tile cells | about 23,000 | 21,704 routed (ROWS = 8) | ssa_tile-route-3 |
| Merge cells | about 19,000 | 31,620 routed | ssa_merge-route-4 |
| Scan shift through every chain | passes | tile 4 x 638-639 flops, merge 4 x 920, top 24 chains (1,101 cycles) pass | `scripts/scan_shift.sh` on the routed levels, ssa_top-route-4 |
| Power at the workload | none set | tile 28.2 mW (memories 20.9 mW), merge 93.5 mW (memories 79.1 mW), top 255.3 mW with the partitions | ssa_tile-route-3, ssa_merge-route-4, ssa_top-route-4 |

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
