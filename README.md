# Snowmelt-SSA

Snowmelt-SSA is a sparse INT8 weight-stationary systolic matrix engine. For
one layer step it computes Y = X·W over 32 samples and 64 output columns from
weights packed in a compressed-sparse-column layout. Four array tiles of 8 x 4
PEs (`ssa_tile`) multiply, a merge-accumulate partition (`ssa_merge`) adds
their partial sums into 2,048 INT32 results, and the top (`ssa_top`) holds the
activation banks, the block sequencer, the register port and the drain. It is
implemented on ASAP7 for 1.06 GHz at the slow corner with
OpenROAD-flow-scripts, as three hardened levels.

![ssa_tile after detailed routing, run ssa_tile-route-1](runs/ssa_tile-route-1.png)

The documents are in [doc/](doc/index.rst): the interface (ports, registers,
load and drain formats), the partition contracts, the specification with its
floorplan and clocking, the design review, integration notes, the reference
model, the testbench and the constraints.

## Status

The design is not signed off, and no `signoff run` of a whole level has been
made. What stands: the RTL of every level, the reference model, the
testbench, the constraints by mode, and the flow of every level through
placement, with a trial global route of the top. The tile alone has gone on
through its clock tree, routing and GDS (run ssa_tile-route-1, commit
424e3c0): functional setup and hold are met at both corners on extracted
parasitics, and hold in shift mode misses by up to 33.2 ps. The merge's and
the top's clock trees and routing, the hand-off views, scan shift
simulation, the final RTL drop and the project's own hierarchy checks are
open. The tile and merge figures below
come from runs on the partition RTL of commit baad743, which is unchanged
since. The top's come from commit 9089b46 (run ssa_top-place-3), except the
outline and the SLVT share, which run ssa_top-place-2 gave first and
ssa_top-place-3 kept. The bench and mutant figures come from commit 2e8b2fc.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cycles per block within a pass | at most 32 | 32.00 | bench `test=workload` |
| Activation bank read to accumulator write | at most 22 cycles | 20 (21 for odd lanes), asserted in the RTL of each level | every bench run |
| Mutants caught, all and control | 85% and 70% | top 27/30 and 20/20, merge 30/30 and 20/20, tile 28/30 and 16/20 | `signoff --only mutants` |
| Tile placed setup WNS at 0.943 ns, SS, 5% OCV | no violation (within 47 ps of the period at placement) | +71.6 ps | ssa_tile-place-5 |
| Merge placed setup WNS | as above | +37.0 ps | ssa_merge-place-4 |
| Top setup WNS at trial global route | as above | +79.6 ps (was -88.9 ps before the drain port fix) | ssa_top-place-3 |
| Top trial global route | no overflow, centre channel for tile0 and tile2 only | 0 gcells over capacity on M2 to M7; centre channel 162 tile0/tile2 nets, none of tile1/tile3 | ssa_top-place-3 |
| Tile utilization (cells, taps, macros over the core) | about 50% base, 54% with the drop | 50.1% | ssa_tile-place-5 |
| Merge utilization | 46% | 46.2% | ssa_merge-place-4 |
| Channels between partitions | at most 12 um | 12 um | ssa_top-place-2 |
| Top outline | about 2:1 | 366.8 x 188.9 um (1.94:1) | ssa_top-place-2 |
| SLVT share per level | at most 35% | 0% on every level | ssa_tile-place-5, ssa_merge-place-4, ssa_top-place-2 |
| Tile cells | about 23,000 | 20,104 placed (ROWS = 8) | ssa_tile-place-5 |
| Merge cells | about 19,000 | 28,795 placed | ssa_merge-place-4 |
| Top's own cells | about 10,000 | 11,613 placed | ssa_top-place-3 |
| Insertion delay, skew | at most 595 ps, within 100 ps across the hierarchy | inside the tile 213 to 238 ps, 25 ps of skew; across the hierarchy not measured | ssa_tile-route-1 |
| Static IR drop | 1.0% per partition, 2.0% top | not measured | |

The run records are in [runs/](runs/), with their table in
[runs/runs.csv](runs/runs.csv).

## Building and testing

The project needs the tools of the machine image: `signoff` (the sign-off
command, which judges every level), OpenROAD-flow-scripts with the asap7
platform in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3.

The test command, which CI runs on every landing:

    make ci

It runs the reference model's self-test and `signoff run --only
lock,design,bench,mutants` at every level, and beside them the tile and the
merge through placement, each with the floorplan check
(`scripts/check_floorplan.tcl`) and `signoff run --early` on its placed
database, and the top's synthesis on the partitions' placed views with
`signoff run --early` on its netlist. Other targets:

| Target | What it builds |
|---|---|
| `make place-ssa_tile`, `make place-ssa_merge` | a partition through detailed placement, under `build/LEVEL/` |
| `make place-ssa_top` | the top on the placed partitions' abstracts |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the reference model |
| `tb/run.sh [RUN ...]` | builds the testbench with Verilator and runs it outside `signoff` |

`build/` can be a link to a cache folder. Every stage is rebuilt from the
committed files.
