ssa_top_drop-route-2
====================

The final RTL drop's top with the clock balance of commit 8738fb2, which
feeds a partition from the tree builder's register tree only. Run
``ssa_top_drop-route-1`` had failed the clock check and flat timing, because
its tree stage fed the merge from the root of the clock gates' tree. The fix
was judged on a trial build in a scratch copy of the drop's tree, and the
build of record is the one of the release run of ``make signoff`` (section
Release build below).

Diagnosis
---------

The feed of ``flow/scripts/top_clock_balance.tcl`` hangs each partition's
clock buffer from the tree net whose arrival at its driver, plus 0.6 ps a
micron to the partition's pin, comes closest below the partition's target.
In route-1 the merge's candidates, printed by a line added to the feed in a
scratch copy of the drop's tree (the stage rerun there at three threads gave
a database byte-identical to route-1's, sha1 3ab2562),
scored as follows (score: room left in ps; the least non-negative wins):

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - Arrival at the driver
     - Distance to the merge's pin
     - Score
   * - ``clknet_0_core_clk`` (``clkbuf_0_core_clk``, root of the gates' tree)
     - 261.5 ps
     - 90 um
     - 1.0, chosen
   * - ``clknet_1_1_1_core_clk_regs`` (the base's choice)
     - 315.5 ps
     - 11 um
     - −5.6, too late by 1 ps
   * - ``clknet_1_1_0_core_clk_regs``
     - 279.5 ps
     - 36 um
     - 15.4

The arrivals in this record were read with ``scripts/clock_probe.tcl`` (late
arrivals with the derates, at SS, on the placement estimate, the global
route estimate or the extracted parasitics).

``clknet_0_core_clk`` is the root net of the tree that the tree builder gave
the three clock gates of the drain port (read from the database: its sinks
are three ICGs and one inverter, and after the feed the merge); its driver
stands at the east edge (361.0, 94.0 um), fed by the longest wires of the
trunk from the southwest pin. The same arrivals on route-1's databases, read
with the placement estimate (tree stage), the global route estimate and the
extracted parasitics of the routed database before the change stage, at SS
with the derates:

.. list-table::
   :header-rows: 1

   * - Pin
     - placement estimate
     - global route estimate
     - extracted, before the change
   * - ``clkbuf_0_core_clk/A``, slew
     - 255.7 ps, 42.3 ps
     - 331.1 ps, 202.6 ps
     - 311.8 ps, 210.4 ps
   * - ``clkbuf_partition_1/A`` (the merge's buffer), slew
     - 306.3 ps, 43.2 ps
     - 459.2 ps, 204.5 ps
     - 450.8 ps, 237.3 ps
   * - ``u_merge/core_clk``
     - 334.9 ps
     - 502.5 ps
     - 495.1 ps

The routed ``clknet_0_core_clk`` carries 260 um of M6 and M7 (3.6 kOhm,
44 fF in the extraction), and the placement estimate read its far end about
145 ps early. The register tree's nets, whose buffers stand in the quad
beside the partitions' pins, read later in the placement estimate than once
routed (in route-1, ``clkbuf_1_1_1_core_clk_regs/Y`` at 337.2 ps
estimated and 311.0 ps routed). The change stage cannot make a branch faster, so the merge stayed
late (route-1: its flops at 613.7 to 642.9 ps).

Fix
---

Commit 8738fb2: a partition is fed only from the register tree (the net
``core_clk_regs`` and the nets below it); the west region's root keeps the
whole tree ahead of the regions' roots, as before. With no register tree the
stage stops with FLW-0945; that path has not run.

The base's tree stage is unchanged by it: rerun in a scratch copy with the
fix (three threads), its ``4_1_cts.odb`` was byte-identical to the base's
build of 12 threads (sha1 9f498e9), as was the release's (below).

Trial build
-----------

The drop's top from its placement of route-1, in a scratch copy of the
drop's tree with the fix: tree stage and global route at three threads,
detailed route at three, the change stage as ``flow/eco.mk`` runs it at eight
threads (niced, beside the release run), then ``make hierarchy-views
flat-timing clock-skew`` in that copy. Its tree stage fed the merge from
``clknet_1_1_0_core_clk_regs`` (279 ps), and no leaf was past the 565 ps
target.

.. list-table::
   :header-rows: 1

   * - At SS, with the derates
     - base (its build with the flow of 659f2e8)
     - route-1
     - trial
   * - ``u_merge/core_clk``, placement estimate
     - 339.8 ps
     - 334.9 ps
     - 329.5 ps
   * - ``u_merge/core_clk``, global route estimate
     - 409.5 ps
     - 502.5 ps
     - 334.6 ps
   * - ``u_merge/core_clk``, extracted before the change
     - 357.7 ps
     - 495.1 ps
     - 315.8 ps
   * - Tiles' ``core_clk``, extracted before the change
     - 335.1 to 339.0 ps
     - 308.1 to 328.6 ps
     - 300.1 to 316.1 ps
   * - Change stage's clock sinks, first pass before and planned
     - 466.1 to 631.7, 486.1 to 566.1 ps
     - 459.0 to 703.6, 473.8 to 656.2 ps
     - 451.0 to 598.8, 477.2 to 559.6 ps
   * - Second pass, planned
     - 481.8 to 565.4 ps
     - 475.3 to 647.8 ps
     - 472.5 to 554.9 ps

On the trial's routed hierarchy the clock check passed: at SS every flop at
484.9 to 554.9 ps (skew 69.9 ps), the merge's flops at 503.4 to 532.6 ps,
the memories at most 513.2 ps; at FF 309.8 to 377.2 ps (skew 67.3 ps).
Flat timing passed in all four sessions: func at SS setup +3.9 ps and hold
+19.1 ps, func at FF hold +5.5 ps, shift at both corners. These trial
figures come from other thread counts than the release's and are not the
drop's figures of record.

Release build
-------------

The release run of ``make signoff`` started at 02:48 from a clean clone of
commit dce2c10; commit 8738fb2, which changes only the balance script, was
checked out in that clone at about 03:50, while the partitions' layouts ran
and before any stage that reads it. The drop's top was built from synthesis
by ``make drop-place-ssa_top drop-timing-ssa_top`` at twelve threads (4,203 s
in all). Its tree stage, global route and detailed route gave databases
byte-identical to the trial's (sha1 05233d3, 9426fe3, bea1e15), and so did its
change stage (``eco/6_final.odb``, sha1 e0ee7ae): the stages repeat across
these thread counts, so the trial's figures above are also this build's.

.. figure:: ssa_top_drop-route-2.png

   The drop's top after the change stage (the partitions blank).

.. figure:: ssa_top_drop-route-2-clocks.png

   Its clock nets after the change stage, as the flow draws them; the
   merge's buffer on its west edge now hangs from the register tree in the
   quad's middle.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
     - route-2
   * - Merge fed from (the tree stage's line)
     - ``clknet_0_core_clk`` (262 ps)
     - ``clknet_1_1_0_core_clk_regs`` (279 ps)
   * - Hold buffers: tree stage, global route, first and second change
     - 1,484, 1,904, 358, 39
     - 1,556, 1,143, 413, 13
   * - Global route overflow, router markers after each route
     - 0, 0
     - 0, 0
   * - Routed cells, cell area, SLVT share
     - 18,970, 2,512.15 um2, 0.5% (99)
     - 17,378, 2,397.58 um2, 0.5% (94)
   * - Own timing, both modes: setup SS, hold FF
     - +14.3 ps, +8.0 ps
     - +25.1 ps, +8.1 ps
   * - Clock check at SS: flops, skew; at FF: skew
     - 482.1 to 642.9 ps, 160.8 ps; 160.8 ps (fail)
     - 484.9 to 554.9 ps, 69.9 ps; 67.3 ps (pass)
   * - Flat timing: func SS setup, func SS hold, func FF hold
     - −25.9 ps (fail), +19.2 ps, +2.8 ps
     - +3.9 ps, +19.1 ps, +5.5 ps (pass, and shift at both corners)
   * - Floorplan check, west band
     - pass, 47.3%
     - pass, 47.5%
   * - Scan shift, 24 chains of 1,110 cycles; four-state; reset structure
     - pass; pass; pass after commit a08f2a3
     - pass; pass; pass
   * - Abstract LEF against the base's committed LEF
     - identical
     - identical

The Liberty views changed with the tree (the scan definition did not), so
they were copied to ``views/drop/ssa_top/`` from this build (commit e08ed80),
and the drop top's recorded figures were renewed from it by ``signoff run
--only placement,routing,power,slack,constrained,exceptions,size --record``
(commit 076d9b8: cell area 2,397.58 um2, setup +25.1 ps, hold +8.1 ps,
power 254.92 mW, wire 227,915 um); ``--only rebuilt,lock`` on the same build
then passed 5 of 5.

Sign-off in release 1.0
-----------------------

``signoff run signoff/ssa_top_drop.toml -j 11`` on this build (3,143 s) gave
SIGNOFF FAIL with 29 checks passed, among them frozen, levels, slack,
electrical (slew at most 295.4 ps), ir (1.62% on ``VDD`` and 1.84% on
``VSS``, at activation bank 3), power (254.92 mW with the partitions), lvs,
gatesim, coverage (100%) and mutants (27 of 30, 20 of 20; survivors 13, 19
and 25, as in route-1). It failed on three files committed for route-1:
rebuilt (2 of 5: route-1's three Liberty views differ from this build's),
record (cell area 2,397.6 um2 against 2,512.2 recorded, 50.2 allowed) and
faults (4 of 6: the two items that route-1 could not run now pass, and the
tool asks for their pending rows to go). drc was open on rule M4.W.3 alone,
976 markers, all on the memories inside the partitions
(``scripts/nested_macro_markers.py``). The views, the recorded figures and
the pending rows were renewed from this build afterwards (commits e08ed80,
076d9b8 and the one that lands this record); ``--only rebuilt,lock`` then
passed. A whole ``signoff run`` of the drop's top at these commits has not
run.
