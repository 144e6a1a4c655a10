ssa_tile-route-3
================

The tile rebuilt from its RTL on a new build machine, with the changes that
the sign-off findings of ``ssa_tile-route-1`` and ``ssa_tile-route-2`` called
for:

* M5 straps of 0.216 um every 0.756 um over the column map (and the merge's
  register files), in a macro grid of their own. The drop analysis feeds a
  memory's 4 mW at one point near its centre, and the core straps 5.4 um
  apart left 2.31% there. An OpenROAD estimate on the placed database gave
  0.43% (VDD) and 0.56% (VSS) with the new grid before the run.
* A fanout limit of 24 and ``repair_design`` after the tree, so that the scan
  enable nets of about 70 flops are split.
* The RTL checks wait for the first reset (commit 578fb4c). The netlist is
  the same byte for byte as that of the run, which was synthesized at commit
  8082f23.

.. image:: ssa_tile-route-3.png

Timing by OpenROAD on the extracted parasitics of the final database, one
session for each mode and corner, with 5% derates::

   func slow: setup wns 38.1 ps, tns 0.0 ps, hold wns 15.2 ps, tns 0.0 ps
   func slow: insertion to 2553 flops 211.5 to 237.4 ps, mean 222.6 ps, skew 25.9 ps
   func fast: setup wns 134.9 ps, tns 0.0 ps, hold wns 5.3 ps, tns 0.0 ps
   shift slow: setup wns 2100.2 ps, tns 0.0 ps, hold wns 15.2 ps, tns 0.0 ps
   shift fast: setup wns 2265.5 ps, tns 0.0 ps, hold wns 5.3 ps, tns 0.0 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - ssa_tile-route-2
     - ssa_tile-route-3
   * - Static IR drop (sign-off)
     - 2.31% VDD, 2.37% VSS
     - 0.62%
   * - Scan enable pins over the 320 ps slew limit at SS
     - 31
     - 0
   * - Hold buffers, after the tree and at global route
     - 1,124 and 107
     - 1,124 and 110
   * - Router DRC markers by iteration
     - 4,654, 479, 218, 3, 0
     - 4,610, 514, 207, 1, 0
   * - Detailed routing time (4 threads)
     - 42 minutes
     - 45 minutes
   * - Cells, SLVT share
     - 21,567, 38 SLVT (0.2%)
     - 21,704, 69 SLVT (0.3%)
   * - Utilization (cells, taps, macros)
     - 52%
     - 52.6%
   * - Power at the workload (sign-off, TT)
     - not measured
     - 28.2 mW, of which the memories 20.9 mW

A first whole ``signoff run`` on this database passed every check but two:
``gatesim`` failed all 22 gate-level runs on an RTL check of the top that
fired on random start-up state before the reset arrived, and ``record`` had
no row yet. After commit 578fb4c, ``signoff run signoff/ssa_tile.toml
--record`` on the same database gave::

   SIGNOFF PASS ssa_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, record

with 22 of 22 gate-level runs, DRC, LVS (metal traced to the cells' pins, as
the kit has no LVS deck), IR drop, mutants and coverage among the 28.
