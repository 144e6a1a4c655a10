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
by up to 33.2 ps on the paths from ``scan_in`` to the first flop of a chain.
The functional SDC cuts the scan ports, and the flow repairs hold on that SDC
alone, so these paths were never repaired.

``signoff run --only timing,layout`` on this database agreed on the slack to
the picosecond and failed three checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
   * - slack
     - hold in shift mode, ``scan_in[3]`` to ``u_control/read_block[5]`` SI,
       -33.0 ps at SS; 2 of 5,245 endpoints miss
   * - electrical
     - slew at 17 scan enable pins over the flops' 320 ps at SS, 37 at FF
       (338 ps); ``scan_in[0]`` to ``scan_in[3]`` and ``scan_out[2]`` meet a
       flop with no buffer between, since the chains are stitched after the
       ports are buffered
   * - ir
     - 2.31% on VDD and 2.37% on VSS against 1.0%, worst at the column map
       (36, 71 um)

Placement, grid, routing, clocks (clock pin slew, port registers near the
mean arrival), sdc, constrained, exceptions, power and corners passed. DRC
and LVS were not run. The next run keeps the hold checks of the scan ports
in the flow and buffers the scan ports after the tree. The drop belongs to
the power grid of the floorplan, which this flow does not change.
