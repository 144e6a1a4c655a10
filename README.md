# Snowmelt-SSA

Snowmelt-SSA is a sparse INT8 weight-stationary systolic matrix engine. For
one layer step it computes Y = X·W over 32 samples and 64 output columns from
weights packed in a compressed-sparse-column layout. Four array tiles of 8 x 4
PEs (`ssa_tile`) multiply, a merge-accumulate partition (`ssa_merge`) adds
their partial sums into 2,048 INT32 results, and the top (`ssa_top`) holds the
activation banks, the block sequencer, the register port and the drain. It is
implemented on ASAP7 for 1.06 GHz at the slow corner with
OpenROAD-flow-scripts, as three hardened levels.

![ssa_tile after detailed placement, run ssa_tile-place-5](runs/ssa_tile-place-5.png)

The documents are in [doc/](doc/index.rst): the interface (ports, registers,
load and drain formats), the partition contracts, the specification with its
floorplan and clocking, the design review, integration notes, the reference
model, the testbench and the constraints.

## Status

The design is not signed off. The RTL of every level, the reference model,
the testbench, the constraints and the flow through placement are in place.
Clock trees, routing, GDS, the hand-off views, the final RTL drop and a full
`signoff run` have not been done yet.

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Cycles per block within a pass | at most 32 | 32.00 | bench `test=workload` |
| Activation bank read to accumulator write | at most 22 cycles | 20 (21 for odd lanes), asserted in the RTL | bench, every run |
| Tile placed setup WNS at 0.943 ns, SS, 5% OCV | within 47 ps of the period, no violation | +71.6 ps | ssa_tile-place-5 |
| Merge placed setup WNS | as above | +37.0 ps | ssa_merge-place-4 |
| Tile utilization (cells, taps, macros over the core) | about 50% base, 54% with the drop | 50.1% | ssa_tile-place-5 |
| Merge utilization | 46% | 46.2% | ssa_merge-place-4 |
| SLVT share per level | at most 35% | 0% (tile, merge) | ssa_tile-place-5, ssa_merge-place-4 |
| Tile cells | about 23,000 | 20,104 placed (ROWS = 8) | ssa_tile-place-5 |
| Merge cells | about 19,000 | 28,795 placed | ssa_merge-place-4 |
| Insertion delay, skew | at most 595 ps, within 100 ps | not measured (no clock tree yet) | |
| Static IR drop | 1.0% per partition, 2.0% top | not measured | |

The run records are in [runs/](runs/), with their table in
[runs/runs.csv](runs/runs.csv). Open items of the sign-off tool stand in
`signoff/pending` and `tb/pending`.

## Building and testing

The project needs the tools of the machine image: `signoff` (the sign-off
command, which judges every level), OpenROAD-flow-scripts with the asap7
platform in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3.

The test command, which CI runs on every landing:

    make ci

It runs the reference model's self-test, `signoff run --only
lock,design,bench` at every level, the tile through placement with the
floorplan check and `signoff run --early`, and the early constraint checks of
the merge and the top on their synthesized netlists. Other targets:

| Target | What it builds |
|---|---|
| `make place-ssa_tile`, `make place-ssa_merge` | a partition through detailed placement, under `build/LEVEL/` |
| `make place-ssa_top` | the top on the placed partitions' abstracts |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the reference model |
| `tb/run.sh [RUN ...]` | builds the testbench with Verilator and runs it outside `signoff` |

`build/` can be a link to a cache folder. Every stage is rebuilt from the
committed files.
