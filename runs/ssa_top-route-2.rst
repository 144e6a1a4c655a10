ssa_top-route-2
===============

The top placed again on the frozen partition outlines, with a thicker grid,
signals capped at M7, and a change stage on the routed database that balances
the clock on extracted parasitics and repairs hold, setup and slew.

Partition outlines
------------------

The tile and the merge now take their die and core from their configurations
(the specification, section Floorplan) instead of sizing the core from the
cell area. Both were rebuilt from synthesis with the new configurations. Their
floorplan, final databases and views came out identical byte for byte to
those of ssa_tile-route-3 and ssa_merge-route-4; only the date line of each
SPEF differed, which the stage hashes now leave out. ``signoff run`` was run
again on both rebuilt partitions (see the table below).

Grid
----

The drop of ssa_top-route-1 (4.60% on VSS at the merge) came from the M8 and
M9 mesh between the bumps and the merge, which draws about 6 W/mm2. A trial
drop analysis of the placed top in OpenROAD, fed at the same bump points with
the partitions' and banks' power and the kit's sheet resistances, gave 32.2 mV
at the merge for the old grid, the figure sign-off had measured. On the new
placement:

.. list-table::
   :header-rows: 1

   * - Grid
     - VSS drop at the merge
   * - M7 pairs every 10.8 um, M8 and M9 1.6 um every 10.8 um (route-1)
     - 32.2 mV
   * - M8 and M9 2.0 um every 6 um
     - 22.5 mV
   * - and M7 pairs every 5.4 um, offset 2.0 um
     - 12.6 mV
   * - the same with M7 offset 0.5 um
     - 15.4 mV
   * - the same with M7 offset 2.7 um (chosen)
     - 10.0 mV (VDD 8.4 mV)
   * - M7 offset 2.7 um, M9 3.0 um every 8 um
     - 9.2 mV

M9 wider than M8's limit of 2 um gained little, and was left out. The trial
analysis is not a sign-off figure. On the routed top, before its change,
``signoff run --only ir`` measured 1.42% on VDD and 1.62% on VSS against
2.0%, now worst at the activation banks of the west band (g_bank[1] and
g_bank[3]) and no longer at the merge.

Routing layers
--------------

Signals route on M2 to M7 and the clock on M6 and M7. The trial global route
of the placed top had no overflow, with M7 1.8% used, and sign-off's routing
check passed on the routed top (no net above M7).

The project's floorplan check passes on the placed top (west band at 44.0%)
and fails on the routed one: the repair and hold buffers bring the west band
to 52.6%, over the plan's 45% with its 4 points. The channels between the
partitions measure 11.962 and 11.976 um.

Clock
-----

The tree stage is that of ssa_top-route-1 (target 565 ps). After the tree the
flow's repair left setup at +1.5 ps and hold at +10.0 ps on the placement
estimate. Detailed routing ended with no marker (4,365, 521, 354, 4, 0 by
iteration, about 110 minutes on 4 threads). Flat timing and the clock across
the hierarchy on the routed levels, before the change::

   func slow: setup +3.9 ps, hold +10.8 ps
   func fast: hold -17.7 ps (tns -2,944.5 ps)
   slow: insertion 494.6 to 629.3 ps, skew 134.8 ps
   fast: insertion 324.7 to 425.3 ps, skew 100.6 ps

By instance at the slow corner the merge's flops sit at 478 to 524 ps, the
tiles' at 484 to 553 ps, and the top's own at 516 to 587 ps except the drain
entries, which reach 629.3 ps. On their path the RTL's clock gate, an RVT
cell, takes 124 ps.

Change on the routed top
------------------------

``make eco-ssa_top`` (``flow/scripts/top_eco.tcl``, flow variant eco, 12
threads) read the routed top with its SPEF. It swapped the 15 clock gates of
the top from RVT to their SLVT twin, which has the same layout, and the latest
register moved from 629.3 to 598.8 ps in its own estimate. It then removed 13
balancing buffers above late groups and added 5 delay buffers to early ones,
repaired slew (3 buffers), setup (1 cell) and hold (29 buffers), and routed
407 changed nets again after a global route of the whole top. Detailed routing
ended with no marker (913, then 122, 2, 2, 0) in about 50 minutes::

   [INFO FLW-0936] 15 clock gates swapped to SLVT.
   [INFO FLW-0931] Clock sinks before the change: 462.9 to 598.8 ps.
   [INFO FLW-0932] Clock change: 13 balancing buffers removed, 5 added (20.1 ps each).
   [INFO RSZ-0032] Inserted 29 hold buffers.
   [INFO FLW-0934] 407 nets routed again.

The stage's own estimate of a partition adds the tree stage's 20 ps to its
view's latest path, so it still planned 598.8 ps for one tile, where flat
timing reads that tile's registers at most at 552.6 ps.

Two earlier tries of the stage stopped. In the first, one new clock net (a
delay buffer to the merge's clock pin) got no guide, since it was made before
the incremental global route started. In the second, the incremental router
stopped on a removed clock buffer (GRT-0703). The stage now routes the whole
top globally after its changes.

.. image:: ssa_top-route-2.png

Results
-------

Flat timing and the clock across the hierarchy on the changed top
(``make flat-timing clock-skew``) passed in every session:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the change
     - After the change
   * - Insertion, slow corner
     - 494.6 to 629.3 ps
     - 503.7 to 567.7 ps
   * - Skew, slow and fast corner
     - 134.8 and 100.6 ps
     - 64.0 and 79.6 ps
   * - Flat timing, func slow (setup, hold)
     - +3.9, +10.8 ps
     - +3.9, +18.8 ps
   * - Flat timing, func fast hold
     - -17.7 ps
     - +3.8 ps
   * - Flat timing, shift slow and fast hold
     - not run
     - +4.4 and +3.6 ps

``scripts/scan_shift.sh ssa_top`` shifted 1,101 cycles through each of the 24
chains of the changed top and passed. SLVT cells are 0.5% of the top's cells.

``signoff run signoff/ssa_top.toml --only`` with every check but drc, the
function checks (bench, coverage, mutants, whose RTL is that of ssa_top-route-1,
where they passed) and the project checks, on the changed top:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, equiv, structure, crossings, gatesim, placement, grid, power, parasitics, corners, clocks, exceptions, sdc
     - passed
   * - slack
     - every timing item passed in both modes at SS, TT and FF; failed only because the pending row ssa_top:slack had nothing left under it, and the row is removed
   * - macros, routing
     - every item passed; failed only on their pending rows, which are removed
   * - electrical
     - slew over 320 ps at 12 strip feed pins at SS, up to 491 ps (4 at TT, 1 at FF)
   * - ir
     - 1.42% on VDD and 1.62% on VSS against 2.0%, worst at the banks g_bank[1] and g_bank[3]; failed only on its pending row, which is removed
   * - lvs
     - passed
   * - constrained
     - passed

The run's figures: setup slack +8.2 ps and hold slack +3.8 ps over 14,760
timed endpoints, 254.7 mW. It ended SIGNOFF FAIL on macros, routing, ir and
slack, each only on its stale pending row, and OPEN on electrical.

Before the change, the same database passed routing, macros, power, ir (1.42%
on VDD, 1.62% on VSS) and lvs. drc was started on the database before the
change and had not reported when this record was written. The strip feed's
slew was not mended: the change stage repairs the nets it touches without
their wires, and the long strip nets need a repair with their parasitics.
