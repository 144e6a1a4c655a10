# Snowmelt-SSA

Snowmelt-SSA is a sparse INT8 weight-stationary systolic matrix engine. For
one layer step it computes Y = X·W over 32 samples and 64 output columns from
weights packed in a compressed-sparse-column layout. Four array tiles of 8 x 4
PEs (`ssa_tile`) multiply, a merge-accumulate partition (`ssa_merge`) adds
their partial sums into 2,048 INT32 results, and the top (`ssa_top`) holds the
activation banks, the block sequencer, the register port and the drain. It is
implemented on ASAP7 for 1.06 GHz at the slow corner with
OpenROAD-flow-scripts, as three hardened levels.

![ssa_top after detailed routing, run ssa_top-route-1; the partitions are blank](runs/ssa_top-route-1.png)

The documents are in [doc/](doc/index.rst): the interface (ports, registers,
load and drain formats), the partition contracts, the specification with its
floorplan and clocking, the design review, integration notes, the reference
model, the testbench and the constraints.

## Status

The design is not signed off as a whole. Both partitions are: `signoff run`
gave SIGNOFF PASS for `ssa_tile` (run ssa_tile-route-3; layout built at commit
8082f23, checked with the RTL of commit 578fb4c, whose tile netlist is the same
byte for byte) and for `ssa_merge` (run ssa_merge-route-4, RTL of commit
578fb4c, configuration of commit 03a42ca). The top (run ssa_top-route-1, flow of commit
a535df3) is routed with no router marker and has GDS, but is not signed off: it misses
setup by 0.5 ps and hold by 14.6 ps at FF inside its load unpack, 12 strip
feed pins are over the slew limit, 12 nets run on M8, its drop at the bumps of the plan is 4.6%
against 2.0%, and the skew across the
hierarchy is 122.9 ps at the slow corner, over the 100 ps limit. It was also
placed on the merge outline of run ssa_merge-route-3, which the rebuilt merge
does not keep, so it must be placed again once the partitions' outlines are
fixed. The final RTL drop has not arrived and is not built, and the RTL is not
frozen yet. The open items stand
in [signoff/pending](signoff/pending).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cycles per block within a pass | at most 32 | 32.00 | bench `test=workload` |
| Activation bank read to accumulator write | at most 22 cycles | 20 (21 for odd lanes), asserted in the RTL of each level | every bench run |
| Mutants caught, all and control | 85% and 70% | top 27/30 and 20/20, merge 30/30 and 20/20, tile 28/30 and 16/20 | `signoff --only mutants`, commit bde05d4 |
| Line and branch coverage | 90% each | 100% at every level | `signoff --only coverage`, commit bde05d4 |
| Tile setup and hold, 0.943 ns, SS and FF, 5% OCV, extracted | met | setup +38.1 ps, hold +5.3 ps (FF), both modes | ssa_tile-route-3 |
| Merge setup and hold | met | setup +3.8 ps, hold +6.3 ps (FF), both modes | ssa_merge-route-4 |
| Top setup and hold | met | setup -0.5 ps (SS), hold -14.6 ps (FF) and -1.9 ps (shift), extracted | ssa_top-route-1, signoff and `scripts/flat_timing.tcl` |
| Insertion delay, skew | at most 595 ps, within 100 ps across the hierarchy | routed: slow corner 467.4 to 590.3 ps, skew 122.9 ps (over); fast 305.0 to 395.1 ps, skew 90.1 ps. At global route the estimate was 60.8 ps | ssa_top-route-1, `scripts/clock_hierarchy.tcl` |
| Flat timing across the hierarchy | met in both modes at both corners | func SS setup -0.5 ps, func FF hold -14.6 ps, shift SS hold -23.1 ps, all inside the top; the partitions' paths pass | ssa_top-route-1, `scripts/flat_timing.tcl` |
| Static IR drop | 1.0% per partition, 2.0% top | tile 0.62%, merge 0.74%, top 3.36% (VDD) and 4.60% (VSS), over, worst at the merge | ssa_tile-route-3, ssa_merge-route-4, ssa_top-route-1 |
| Router DRC, sign-off DRC and LVS | clean | tile and merge 0 markers, sign-off drc and lvs passed; top 0 router markers, sign-off drc and lvs not finished | ssa_tile-route-3, ssa_merge-route-4, ssa_top-route-1 |
| Tile utilization (cells, taps, macros over the core) | about 50% base, 54% with the drop | 52.6% routed | ssa_tile-route-3 |
| Merge utilization | 46% | 46.2% placed, 48.2% routed | ssa_merge-route-4 |
| Channels between partitions | at most 12 um | 11.962 and 11.976 um between partitions, 10.0 to 10.3 um to the core edges | ssa_top-route-1, `scripts/check_floorplan.tcl` |
| Top outline | about 2:1 | 366.8 x 188.9 um (1.94:1) | ssa_top-place-2 |
| SLVT share per level | at most 35% | tile 0.3%, merge 0.2%, top 0% placed | ssa_tile-route-3, ssa_merge-route-4, ssa_top-route-1 |
| Tile cells | about 23,000 | 21,704 routed (ROWS = 8) | ssa_tile-route-3 |
| Merge cells | about 19,000 | 31,620 routed | ssa_merge-route-4 |
| Scan shift through every chain | passes | tile 4 x 638-639 flops and merge 4 x 920 pass; top not run | `scripts/scan_shift.sh` on the routed partitions |
| Power at the workload | none set | tile 28.2 mW (memories 20.9 mW), merge 93.5 mW (memories 79.1 mW) | ssa_tile-route-3, ssa_merge-route-4 |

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
| `make signoff` | every level from its RTL to GDS, `signoff run` at each level and the own checks below (`scripts/signoff.sh`); hours |
| `make place-LEVEL` | a level through detailed placement, under `build/LEVEL/`; the top on the routed partitions' views |
| `make timing-LEVEL` | a placed level through its clock tree, routing, GDS and timing on extracted parasitics |
| `make abstract-LEVEL` | a partition's LEF and its Liberty view for each corner, from its routed database |
| `make scan-shift-LEVEL` | gate-level shift through every scan chain of the level |
| `make flat-timing`, `make clock-skew` | timing, insertion delay and skew across the hierarchy on the routed levels |
| `make four-state` | the four-state run after reset |
| `python3 -m model.make_cases` | regenerates `tests/cases/` from the reference model |
| `tb/run.sh [TEST ...]` | builds the testbench with Verilator and runs it outside `signoff` |

`build/` can be a link to a cache folder. Every stage is rebuilt from the
committed files.
