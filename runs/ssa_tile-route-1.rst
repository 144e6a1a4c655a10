ssa_tile-route-1
================

The tile from its placed database (``ssa_tile-place-5``) through clock tree
synthesis, hold repair, global and detailed routing, fill and the final
database and GDS, with ``make cts-ssa_tile route-ssa_tile final-ssa_tile
timing-ssa_tile`` (``flow/backend.mk``). The memories' clock pins leave the
clock root before the tree is built and rejoin a leaf after it, the clock
wires are estimated on M5, and the port budgets count from the built tree.
Timing is by OpenROAD on the extracted parasitics of the final database, one
session for each mode and corner, with 5% derates.

.. image:: ssa_tile-route-1.png

::

   func slow: setup wns 35.7 ps, tns 0.0 ps, hold wns 15.2 ps, tns 0.0 ps
   func slow: insertion to 2553 flops 212.7 to 237.9 ps, mean 223.5 ps, skew 25.2 ps
   func fast: setup wns 136.5 ps, tns 0.0 ps, hold wns 4.3 ps, tns 0.0 ps
   shift slow: setup wns 2142.5 ps, tns 0.0 ps, hold wns -33.2 ps, tns -38.6 ps
   shift fast: setup wns 2298.6 ps, tns 0.0 ps, hold wns -23.5 ps, tns -23.5 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Global route overflow, M2 to M6
     - 0 gcells (M2 28.7%, M3 19.5% of capacity used)
   * - Router DRC markers after detailed routing
     - 0
   * - Antenna violations (nets, pins)
     - 0, 0
   * - Insertion, core_clk to the flops, slow corner
     - 212.7 to 237.9 ps, within the partition's 300 ps share
   * - Skew inside the tile, slow corner
     - 25.2 ps
   * - Detailed routing time
     - 46 minutes on 4 threads

Functional setup and hold are met at both corners. In shift mode hold misses
by up to 33.2 ps on a few paths, which the flow's hold repair, run on the
functional constraints alone, did not see. The next run repairs hold with the
shift constraints loaded as well. The sign-off tool has not judged this
database yet, so routing, DRC and LVS as it checks them are not known.
