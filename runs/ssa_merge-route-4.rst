ssa_merge-route-4
=================

The merge rebuilt from the RTL of commit 578fb4c, in which the accumulator's
checks moved to a loop of their own and wait for the first reset. That moves
no logic, but ABC maps the module differently (27,668 cells after synthesis
against 27,723), so every stage ran again with the flow of
``ssa_merge-route-3``. The run was made in a build folder of its own, side by
side with the top's, and put in place of ``ssa_merge-route-3`` once finished.

.. image:: ssa_merge-route-4.png

::

   func slow: setup wns 3.8 ps, tns 0.0 ps, hold wns 24.8 ps, tns 0.0 ps
   func slow: insertion to 3680 flops 194.3 to 223.4 ps, mean 206.2 ps, skew 29.1 ps
   func fast: setup wns 107.8 ps, tns 0.0 ps, hold wns 6.3 ps, tns 0.0 ps
   shift slow: setup wns 2078.4 ps, tns 0.0 ps, hold wns 11.7 ps, tns 0.0 ps
   shift fast: setup wns 2246.1 ps, tns 0.0 ps, hold wns 6.3 ps, tns 0.0 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - ssa_merge-route-3
     - ssa_merge-route-4
   * - Setup at placement (scan enable at half a period)
     - -23.6 ps
     - +8.6 ps
   * - Setup after the tree (flow, scan enable free)
     - -14.6 ps
     - +5.1 ps
   * - Hold buffers, after the tree and at global route
     - 1,801 and 498
     - 1,767 and 555
   * - Router DRC markers by iteration
     - 10,772, 2,026, 1,680, 79, 15, 8, 8, 0
     - 10,782, 2,125, 1,792, 83, 5, 2, 2, 0
   * - Detailed routing time (4 threads)
     - 84 minutes
     - 76 minutes
   * - Setup at sign-off timing, slow corner
     - -2.0 ps
     - +3.8 ps
   * - Cells, SLVT share
     - 31,645, 106 SLVT (0.3%)
     - 31,620, 64 SLVT (0.2%)

The two runs differ only by the mapping of one module, and the slack moved by
5.8 ps, which is about the spread to expect from such a change at this
margin.

``signoff run signoff/ssa_merge.toml`` on this database failed one check,
``structure``: 22 inputs are never read (``in_first``, ``in_last[3:1]`` and
``in_sample[19:5]``), because the merge takes the step fields of tile 0 and the
other tiles' copies are equal by construction (Partitions, merge pins). They
are listed under ``[[allow]]`` with that reason, and the run with ``--record``
then gave::

   SIGNOFF PASS ssa_merge: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with a static drop of 0.74% (5.2 mV), 93.5 mW at the workload (the register
files 79.1 mW), utilization 48.2%, 22 of 22 gate-level runs, DRC and LVS (metal
traced to the cells' pins) among the 27. The gate-level shift through the
four chains (920 flops each) passed.
