ssa_top_drop-route-3
====================

The final RTL drop's top rebuilt with the single core reset synchronizer of
commit c4f36b9 (the cause and the fix are given in run record
``ssa_top-route-7``). The drop's patches leave ``ssa_reset_control`` as the
base has it, so the change reaches the drop through its copy of the tree.
Flow and clock balance are release 1.0's, as in ``ssa_top_drop-route-2``;
built from a clean clone of commit 5c13e9a, beside the base's top.

Build
-----

``make drop-place-ssa_top drop-timing-ssa_top`` at twelve threads took
1,532 s, beside the base's top at twelve threads and the partitions'
``signoff run`` at three jobs. The drop's partitions were judged beside it:
``ssa_tile_drop`` SIGNOFF PASS (618 s, rebuilt 5 of 5 against the committed
views) and ``ssa_merge_drop`` SIGNOFF PASS (543 s). The change stage ran
again with the clock slew repair of commit fb058c0 (record
``ssa_top-route-7``, section Clock pin slew); no register clock pin of the
drop's top was over its target, and the Liberty views came out equal.

.. figure:: ssa_top_drop-route-3.png

   The drop's top after the change stage (the partitions blank).

.. figure:: ssa_top_drop-route-3-clocks.png

   Its clock nets after the change stage, as the flow draws them.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2 (release 1.0)
     - route-3
   * - Hold buffers: tree stage, global route, first and second change
     - 1,556, 1,143, 413, 13
     - 3,256, 2, 712, 4
   * - Global route overflow, router markers after each route
     - 0, 0
     - 0, 0
   * - Routed cells, SLVT share
     - 17,378, 0.5% (94)
     - 18,324, 0.6% (107)
   * - Own timing, both modes: setup SS, hold FF
     - +25.1 ps, +8.1 ps
     - +20.5 ps, +5.4 ps
   * - Clock check at SS: flops, skew; at FF: flops, skew
     - 484.9 to 554.9 ps, 69.9 ps; 309.8 to 377.2 ps, 67.3 ps
     - 498.4 to 552.0 ps, 53.5 ps; 334.0 to 376.8 ps, 42.8 ps
   * - Flat timing: func SS setup, func SS hold, func FF hold
     - +3.9 ps, +19.1 ps, +5.5 ps
     - +3.9 ps, +19.3 ps, +5.4 ps (and shift at both corners)
   * - Floorplan check, west band
     - pass, 47.5%
     - pass, 48.2% (limit 49%)
   * - Scan shift, 24 chains of 1,110 cycles; four-state; reset structure
     - pass; pass; pass
     - pass; pass; pass
   * - Reset pulse bench, three runs
     - not run (fails on that RTL)
     - pass
   * - Abstract LEF against the base's committed LEF
     - identical
     - identical

The path from ``merge_reset`` to ``dr_valid`` is the worst to that port,
with +67.4 ps at SS in func (a one-off ``report_checks -to dr_valid`` on the
database after the change with its extracted parasitics). The tree stage
inserted about twice the hold buffers of route-2, and the routed top has 946
cells more; the cause was not traced. The west band holds 48.2% against the
49% that the floorplan check allows, the thinnest margin of this build. The
Liberty views and the scan definition were copied to ``views/drop/ssa_top/``
from this build.

Sign-off
--------

``signoff run signoff/ssa_top_drop.toml -j 7 --record`` on this build, with
the flow and views of commit cb790d8, gave SIGNOFF OPEN: 31 checks passed,
drc open on its rule M4.W.3 'tool:' row alone (1,236 markers in 141 of 703
windows, all on the memories inside the partitions by
``scripts/nested_macro_markers.py``; route-2 gave 976, and the rise was not
traced), antenna and record not applicable. Among the passed checks: frozen
(pins, pin order and outline of the base's database), rebuilt 5 of 5,
levels, slack (setup +20.5 ps at SS, hold +5.4 ps at FF), clocks
(clock-pin slew at most 40.6 ps at TT), electrical (slew at most 287.2 ps),
ir (1.62% on ``VDD`` and 1.83% on ``VSS``), power (254.53 mW with the
partitions), faults 6 of 6, lvs, gatesim, coverage (100%) and mutants (26 of
30, 20 of 20; survivors 13, 20, 24 and 26). The same run on the change
stage before the repair (commit a5c4539, 1,272 s) had given the same
verdict.

Release 1.1 (``make signoff`` of commit 5206d78, 2 h 21 min) built this top again
byte for byte (``eco/6_final.odb``), with equal views and the same verdict.
