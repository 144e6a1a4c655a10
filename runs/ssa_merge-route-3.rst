ssa_merge-route-3
=================

The merge rebuilt from its RTL at commit 8082f23 on a new build machine, with
the changes of ``ssa_tile-route-3``: M5 straps of 0.216 um every 0.756 um over
the eight register files, and a fanout limit of 24 with ``repair_design``
after the tree. An OpenROAD estimate on the placed database put the drop at
the register files at 0.16% (VDD) and 0.21% (VSS), against 0.95% and 1.00%
with the core straps alone.

.. image:: ssa_merge-route-3.png

::

   func slow: setup wns -2.0 ps, tns -2.0 ps, hold wns 18.8 ps, tns 0.0 ps
   func slow: insertion to 3680 flops 197.6 to 227.5 ps, mean 207.4 ps, skew 29.9 ps
   func fast: setup wns 122.7 ps, tns 0.0 ps, hold wns 3.7 ps, tns 0.0 ps
   shift slow: setup wns 2085.9 ps, tns 0.0 ps, hold wns 18.8 ps, tns 0.0 ps
   shift fast: setup wns 2251.8 ps, tns 0.0 ps, hold wns 3.7 ps, tns 0.0 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at placement (scan enable at half a period; register to register)
     - -23.6 ps; +68.7 ps
   * - Setup after the tree (flow, scan enable free)
     - -14.6 ps, 150 scan enable endpoints
   * - Hold buffers, after the tree and at global route
     - 1,801 and 498
   * - Global route overflow
     - 0
   * - Router DRC markers by iteration
     - 10,772, 2,026, 1,680, 79, 15, 8, 8, 0
   * - Detailed routing time (4 threads)
     - 84 minutes
   * - Cells, SLVT share
     - 31,645, 106 SLVT (0.3%)

The final database misses setup by 2.0 ps at the slow corner on one path, from
``u_input/step_valid[0]`` through a lane match to the slot conflict bit
``err_slot``, where two fanout buffers of 23 and 24 loads take 171 ps. The
sign-off command was not run on this database. Before it could be, the RTL
checks of the accumulator had to change for the gate-level runs (commit
578fb4c), which perturbs the mapping of that module, so the merge was rebuilt
as ``ssa_merge-route-4``. The top's first run (``ssa_top-route-1``) was started
on the views of this database, which has the same pins and outline.
