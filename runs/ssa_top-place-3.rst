ssa_top-place-3
===============

The top rebuilt by ``make route-probe-ssa_top`` in a fresh checkout of commit
9089b46, on partitions placed by the same checkout, after the drain port got
a reset synchronizer of its own and a registered last-beat flag (commit
1e6105f). Timing is at the slow corner with 5% derates (10% on the
activation banks), ideal clocks and global route parasitics, the partitions
by their placed Liberty views.

.. image:: ssa_top-place-3.png

``ssa_top-place-2`` missed setup on paths from the core reset synchronizer in
the southwest corner to the drain port in the east band and back to the
sequencer::

   functional: setup wns -88.9 ps, tns -833.0 ps, hold wns -9.5 ps

With the drain port's reset local and its report to the sequencer registered,
those paths are gone::

   functional: setup wns 79.6 ps, tns 0.0 ps, hold wns -9.9 ps

The worst path now starts at ``dr_ready`` (380 ps of input delay) and ends in
the drain port's queue, with 79.6 ps to spare. The core reset input has
521.5 ps left against its one-cycle bound.

.. list-table::
   :header-rows: 1

   * - Figure
     - ssa_top-place-2
     - ssa_top-place-3
   * - Functional setup WNS, TNS at global route
     - -88.9 ps, -833.0 ps
     - +79.6 ps, 0.0 ps
   * - Hold WNS at the fast corner, before the tree
     - -9.5 ps
     - -9.9 ps
   * - Top's own cells, flops, macros
     - 11,524, 2,952, 9
     - 11,613, 2,955, 9
   * - SLVT share of the top's cells
     - 0.0%
     - 0.0%
   * - Global route overflow, M2 to M7
     - 0 gcells
     - 0 gcells
   * - Busiest region
     - south strip M6, 45.1%
     - south strip M6, 50.6%
   * - Centre channel nets from tile0 and tile2, from tile1 and tile3
     - 161, 0
     - 162, 0

.. image:: ssa_top-place-3-congestion.png

The global placer reported routing overflow on 15% of its tiles during
placement, and the global router needed extra iterations, but it ended with no
gcell over capacity on any layer. The three new flops are the drain port's
reset synchronizer stages and its registered flag. Clock tree synthesis,
routing and hold repair of the top were not run.
