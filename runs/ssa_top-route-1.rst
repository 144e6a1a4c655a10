ssa_top-route-1
===============

The top's first clock tree, routing and GDS, on the routed partitions' views (the
tile of ``ssa_tile-route-3``; the merge of ``ssa_merge-route-3``, whose pins and
outline ``ssa_merge-route-4`` keeps). Placement met setup by 100.3 ps (11,455
cells, 2,964 flops).

Clock tree
----------

The tree builder alone does not meet the plan. In trials on the placed top it
put the partitions and the top's 15 clock gates on one macro tree and delayed
every top register by about 150 ps to the partitions' latency, which left the
top's registers at 528 to 656 ps (198 ps of skew, over 595 ps in the east
band). Without the partitions it left 289 to 626 ps, the gated drain entries
latest. The flow now holds the partitions' and the banks' clock pins off the
tree, feeds each from a buffer of its own, and delays early nets to a target
of 565 ps (``flow/scripts/top_clock_balance.tcl``, described in the
specification, section Clocking). Two faults of the first version were found
on this run and fixed before routing: a bank was fed from behind a clock gate,
and a trim buffer on a leaf also delayed the bank fed from that leaf, which put
the banks 80 ps late and left hold at their inputs at -49.8 ps.

::

   [INFO FLW-0922] u_merge fed from net3281 (233 ps).
   [INFO FLW-0922] u_tile0 fed from clknet_1_0_0_core_clk_regs (260 ps).
   [INFO FLW-0923] Clock delay round 1: 31 buffers.  (rounds 2 to 7: 31, 33, 32, 22, 7, 3)
   [INFO FLW-0925] Clock trim round 4: 1 leaf buffers, 0 leaves past 565 ps.

After the tree the flow's repair met setup (+5.6 ps) and hold (+10.0 ps)
with 1,906 hold buffers. Global routing, with the clock on M6 to M8, had no
overflow, and its repair inserted 349 and 1,466 hold buffers. Two global
routing sessions of this run overlapped after a stopped make left its
openroad running; the database kept was checked to be the later one, built on
the final tree.

Hierarchy at global route
-------------------------

Before detailed routing, the own scripts were run on the partitions' extracted
final databases and the top's global-route database with the placement
estimate (clock wires on M6), so the top's figures are estimates::

   slow: insertion to 16816 flops 491.7 to 552.5 ps, skew 60.8 ps
   fast: insertion to 16816 flops 318.9 to 377.2 ps, skew 58.3 ps
   flat timing func slow: setup +3.9 ps, hold +13.7 ps
   flat timing func fast: setup +302.8 ps, hold -1.9 ps (merge drain_data to the drain port, ld_data inputs)

By instance at the slow corner the tiles' flops sit at 504 to 545 ps, the
merge's at 492 to 521 ps and the top's own at 526 to 553 ps.

Detailed routing and GDS
------------------------

.. image:: ssa_top-route-1.png

Detailed routing ended with no marker (4,694, 439, 367, ... 7, 0 by
iteration) after about 95 minutes on 4 threads. The flow's final report
stopped on the drop analysis (PSM-0021), since the platform gives M8 and M9
no resistance; a pre-report hook now sets the extraction rules' values, and
the report and the GDS were then made by the stock flow's finishing stage
alone. The configuration change restarted the tree stage's hash, so the next
``make timing-ssa_top`` rebuilds from the tree.

Flat timing and the clock across the hierarchy, on the extracted final
databases of all three levels (``make flat-timing``, ``scripts/clock_hierarchy.tcl``)::

   func slow: setup wns -0.5 ps (load unpack word[0] to a clock gate enable), hold +13.8 ps
   func fast: hold wns -14.6 ps, tns -309.3 ps (load unpack entry to data registers)
   shift slow: hold wns -23.1 ps
   slow: insertion 467.4 to 590.3 ps, skew 122.9 ps (top's own flops 493.4 to 590.3 ps)
   fast: insertion 305.0 to 395.1 ps, skew 90.1 ps

The top's own flops spread over 96.8 ps once routed, against 26.5 ps in the
estimate at global route, so the balancing must be redone on the routed
clock, and the skew at the slow corner misses the 100 ps limit.

``signoff run signoff/ssa_top.toml`` (started on this database, not finished
at the end of the session) had failed, when last read:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
   * - slack
     - setup -0.46 ps at SS (1 endpoint), hold -14.6 ps at FF (61 endpoints), -3.3 ps at TT, -1.9 ps in shift mode
   * - electrical
     - slew over 320 ps at 12 strip feed pins at SS (up to 379 ps)
   * - routing
     - 12 nets on M8, above the top's M7 (M8 was given to the global router with no capacity, and the clock was allowed up to M8)
   * - macros
     - the merge's LEF differs from the one the top was placed with: ssa_merge-route-4 got a new outline, because the partitions' cores are sized from their cell area
   * - ir
     - 3.36% on VDD and 4.60% on VSS against 2.0%, worst at the merge (312.5, 94.8 um), with the top fed at the 156 VDD and 121 VSS points of the plan's bumps
   * - structure, crossings
     - cfg_addr[1:0] unread, and 103 crossings without entries; both answered in the configuration, and ``--only structure,crossings`` then passed

Placement, size, design, grid, parasitics, corners, equiv, bench, clocks,
constrained, coverage, exceptions, sdc, gatesim, power, rtl and mutants had
passed; drc, lvs, levels and faults had not reported. The
partitions' outlines must be fixed (their die areas stated, as the RTL freeze
asks) before the top is placed again on ssa_merge-route-4.
