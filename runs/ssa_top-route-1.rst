ssa_top-route-1
===============

The top's first clock tree and routing, on the routed partitions' views (the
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
