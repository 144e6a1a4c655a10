ssa_merge-route-1
=================

The merge from its placed database (``ssa_merge-place-4``) through clock
tree synthesis, hold repair, global and detailed routing, fill, the final
database and the GDS, with the flow of ``ssa_tile-route-1``. The eight
register files' 16 clock pins leave the clock root before the tree is built.
Each register file is then clocked by a copy of the branch buffer above its
nearest leaf, placed at its pins. Timing is by OpenROAD on the extracted
parasitics of the final database, one session for each mode and corner, with
5% derates::

   func slow: setup wns 26.7 ps, tns 0.0 ps, hold wns 24.6 ps, tns 0.0 ps
   func slow: insertion to 3680 flops 198.5 to 224.7 ps, mean 206.6 ps, skew 26.3 ps
   func fast: setup wns 124.1 ps, tns 0.0 ps, hold wns 2.4 ps, tns 0.0 ps
   func fast: insertion to 3680 flops 123.3 to 145.8 ps, mean 130.5 ps, skew 22.5 ps
   shift slow: setup wns 2086.6 ps, tns 0.0 ps, hold wns -33.1 ps, tns -58.8 ps
   shift fast: setup wns 2239.3 ps, tns 0.0 ps, hold wns -22.4 ps, tns -39.6 ps

.. image:: ssa_merge-route-1.png

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Hold buffers, after the tree and at global route
     - 1,734 and 202
   * - Global route overflow, M2 to M6
     - 0 (M3 38.9%, M2 30.6% of capacity used)
   * - Router DRC markers by iteration
     - 10,830, 1,999, 1,702, 51, 5, 1, 1, 0
   * - Detailed routing time
     - 84 minutes on 4 threads
   * - Area (cells, taps, macros)
     - 6,468 um2, 48% of the core
   * - Cells, SLVT share
     - 30,895, 5 SLVT (0.0%)

Hold repair first wanted 3,430 buffers after the tree, with each register
file on a buffer of its own at the level of the flops. The register files
ask for 50 ps of hold on every input at both corners, so their clock is now
taken one level higher in the tree. A buffer placed beside the branch buffer
gained nothing, because its wire to the two 25 fF clock pins cost 61 ps at
the fast corner. Placed at the pins, it cut the hold shortfall on the
register file inputs from 13.3 ns to 3.7 ns in all, and the repair to 1,734
buffers. Most of the rest go to the 464 tile inputs, which need about 20 ps
each against the 10 ps input hold budget and the 10 ps margin.

``signoff run --only timing,layout`` on this database failed three checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
   * - slack
     - hold in shift mode, ``scan_in[0]`` to ``u_accumulator/sweep_busy`` SI,
       -33.1 ps at SS; 3 of 8,000 endpoints miss
   * - electrical
     - slew at 17 scan enable pins over the flops' 320 ps at SS (331 ps, in
       ``u_accumulator/bank_port[4]``); ``scan_in[0]`` to ``scan_in[3]`` and
       ``scan_out[0]`` meet a flop with no buffer between
   * - ir
     - VSS drops 1.01% against 1.0% at ``bank_port[5]``; VDD passes

The shift-mode miss is the one seen on the tile in ``ssa_tile-route-1``: the
functional SDC cuts the scan ports, so the flow never repaired their hold.
The scan ports lack buffers because the chains are stitched after the ports
are buffered. Placement, grid, routing, clocks, sdc, constrained, exceptions,
power and corners passed. DRC and LVS were not run.
