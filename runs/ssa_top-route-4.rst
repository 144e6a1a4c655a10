ssa_top-route-4
===============

The top built from synthesis on the partition views of commit 911f40d, which
are written without ``set_driving_cell``, with the scan stitch of commit
3b30c3d. The partitions are those of the release run below (twelve threads
for the top, four for each partition).

Release run of commit f466caf
-----------------------------

``make signoff`` from a clean clone of commit f466caf (build folder under
``/var/cache``), started at 17:51 on 2026-12-21. Its code and flow are those
of commit 76101a8. The builds of run ``ssa_top-route-6`` ran beside it on four
to six threads at the lowest priority.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Tile layout, four threads
     - pass, 4,106 s: setup +38.1 ps (SS), hold +5.3 ps (FF), both modes
   * - Merge layout, four threads
     - pass, 7,109 s: setup +3.8 ps (SS), hold +6.3 ps (FF), both modes
   * - ``signoff run`` of ``ssa_tile`` (3 jobs)
     - SIGNOFF PASS, 2,060 s
   * - ``signoff run`` of ``ssa_merge`` (3 jobs)
     - SIGNOFF PASS, 2,163 s
   * - Scan shift, floorplan and SLVT checks of both partitions
     - pass
   * - Top layout, twelve threads
     - stopped in the change stage's detailed routing; the placed, clock-tree,
       globally routed, routed and final databases were identical byte for
       byte to those of this run

At 22:08 (4 h 17 min) the top's change stage was still routing. The top's
sign-off (1 to 1.5 hours on fourteen jobs), its own checks and the checks
across the hierarchy could not have ended before the session had to land, and
the flow had moved on to that of run ``ssa_top-route-6``, so the run was
stopped there. ``make signoff`` has again no end-to-end result.

Release run of commit 76101a8
-----------------------------

``make signoff`` from a clean clone of commit 76101a8 (build folder under
``/var/cache``), started at 12:13 on 2026-12-21. Experiments on the top's
clock tree (run ``ssa_top-route-5``) and CI ran beside it on four to twelve
more threads, which slowed its merge layout by about 15 minutes against the
run below.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Tile layout, four threads
     - pass, 4,414 s: setup +38.1 ps (SS), hold +5.3 ps (FF), both modes
   * - Merge layout, four threads
     - pass, 7,538 s: setup +3.8 ps (SS), hold +6.3 ps (FF), both modes
   * - ``signoff run`` of ``ssa_tile`` (3 jobs)
     - SIGNOFF PASS, 2,080 s: 28 passed; lock, frozen, antenna, rebuilt,
       levels and goals not applicable
   * - ``signoff run`` of ``ssa_merge`` (3 jobs)
     - SIGNOFF PASS, 1,955 s: 27 passed; the same not applicable, and faults
   * - Scan shift, floorplan and SLVT checks of both partitions
     - pass
   * - Top layout, twelve threads
     - stopped in detailed routing after 3,401 s; its placed and clock-tree
       databases were identical byte for byte to those of this run, its
       global route database was not

At 15:15 the top was still in its first detailed routing. Its change stage,
its sign-off (1 to 1.5 hours on fourteen jobs) and the checks across the
hierarchy could not have ended before the session had to land, so the top's
layout was stopped there, and the run after the partitions' checks. The
machine went to the routed build of the top of commit ae85a79 (run
``ssa_top-route-5``). ``make signoff`` has again no end-to-end result.

Release run of commit 9da4690
-----------------------------

``make signoff`` from a clean clone of commit 9da4690 (build folder under
``/var/cache``), started at 06:08 on 2026-12-21 on a new machine, with only
CI beside it for its first 18 minutes:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Tile layout, four threads
     - pass, 4,064 s: setup +38.1 ps (SS), hold +5.3 ps (FF), both modes, as
       in ``ssa_tile-route-3``
   * - Merge layout, four threads
     - pass, 6,661 s: setup +3.8 ps (SS), hold +6.3 ps (FF), as in
       ``ssa_merge-route-4``
   * - ``signoff run`` of ``ssa_tile`` and ``ssa_merge`` (3 jobs each)
     - SIGNOFF PASS, 1,979 s and 1,982 s
   * - Scan shift, floorplan and SLVT checks of both partitions
     - pass
   * - Top layout, twelve threads
     - FAIL after 1,707 s: global routing ended with 249 overflow
       (GRT-0116; 148 on M2, 12 on M6, 89 on M7)

The run was stopped once the partitions' checks had ended, since every later
step needs the top's routed database. It has no end-to-end result.

Why global routing failed
~~~~~~~~~~~~~~~~~~~~~~~~~

Every overflow of the last iteration lay on one net, ``net3555``, taken
straight across the merge at y = 93 um, where the top has no east-west track:
the partitions route to M6 and M7 runs north to south over them. The net is a
scan link from a repeater in the channel west of the merge (x = 267 um) to
the scan input of a drain port register east of it (x = 357 um); round the
merge it is over 170 um long. The stitch (``flow/scripts/top_scan_stitch.tcl``)
snaked each clock's flops across the whole core in bands of 5 um of rows, so
every band that held flops on both sides of the merge gave one such link: 26
nets had pins on both sides of the merge after placement, 24 of them scan
links and their repeaters. Global routing took all but one of them round in
its extra iterations; the earlier builds, on other views, had taken all.

Since commit 3b30c3d the drain band's flops (east of the merge) follow the
rest of the snake as one column from north to south, so each clock's chain
enters the band once, round the merge's north end, and leaves it at the south
end, on the side of the scan ports. The top placed with it (2,390 core_clk
flops west of the band, 528 in it) has two nets across the merge, both
functional. Chain lengths stay 972, 973, 973 and 38 flops.

Layout
------

Built in the project's build folder with the partitions of the release run
(copied, byte for byte, with their views), from placement on: ``make
place-ssa_top timing-ssa_top`` at commit 3b30c3d, twelve threads.

* Placement: setup +98.6 ps, hold -10.6 ps (estimates), 11,576 cells,
  utilization 75.1% as the placement summary counts it (the release run's
  placement, with the earlier stitch: +102.7 ps, -10.8 ps, 75.2%).
* Clock tree and its repair: 263 buffers on 151 nets over the fanout limit;
  hold repair found 2,307 endpoints (worst -64.9 ps at the activation banks'
  write data) and inserted 3,045 buffers; setup +2.7 ps.
* Global routing: no overflow (M2 22.3% used, M7 2.2%). Its repair: 115
  buffers on 105 slew violations, 162 hold buffers (1,198 endpoints, worst
  -59.5 ps at the drain port's entries, whose data comes from the merge).
* Detailed routing: no marker (4,443, 554, 399, 14, 3, 3, 0 by iteration) in
  45 minutes.
* Floorplan check on the routed database before the change: the west band at
  53.0% (planned 45%, at most 49%); every other item passed, the 24 chains and
  2,956 scan flops among them.

Of the 5,136 hold buffers in the routed top (``hold*`` cells, traced back to
their source and forward to their load), 1,774 lie on paths between the drain
port's own registers, 789 between the merge's outputs and the drain port, 754
inside the load unpacker, 404 inside the block sequencer and 437 on the load
port's inputs; 2,471 of them (180.1 um2, 3.2 points) lie in the west band.

Change stage (``make eco-ssa_top``, 12 threads)::

   [INFO FLW-0936] 15 clock gates swapped to SLVT.
   [INFO FLW-0931] Clock sinks before the change: 457.4 to 562.9 ps.
   [INFO FLW-0932] Clock change: 0 balancing buffers removed, 5 added (19.9 ps each).
   [INFO FLW-0952] Slew over 288 ps at 104 pins: 2 drivers sized up, 90 nets split with 96 buffers.
   [INFO RSZ-0032] Inserted 120 hold buffers.
   [WARNING FLW-0962] Port dr_ready keeps hold 27.3 ps: a buffer more leaves setup at -21.7 ps.
   [INFO FLW-0960] Port hold: 143 buffers on 98 ports; 1 ports under 28 ps: {dr_ready 27.0}
   [INFO FLW-0934] 668 nets routed again.

Detailed routing after the change ended with no marker (4,785, 189, 177, 4,
0) in about 40 minutes. SLVT share 0.4% (91 of 20,694 cells).

.. image:: ssa_top-route-4.png

Results
-------

``signoff run signoff/ssa_top.toml --only`` with every check but drc, the
function checks that CI runs on the same RTL (design, bench, coverage,
mutants), faults and record (8 jobs, build/signoff/top4):

* 23 checks passed: lock, placement, size, structure, grid, equiv,
  crossings, parasitics, electrical, slack, corners, clocks, constrained,
  exceptions, power, sdc, gatesim, macros, rtl, routing, ir, lvs (1,321 s)
  and levels; antenna is N/A (the kit has no antenna rules).
* goals failed with an error only because bench, which measures its figure,
  was left out; ``--only bench,goals`` (build/signoff/top4-goals) passed both
  (32 cycles per block).
* Setup +13.8 ps at SS (``u_drain_port/dr_data[121]``), hold +4.3 ps at FF in
  both modes (scan input of ``u_load_unpack/g_tile[1].data[20]``), +6.8 ps at
  SS; slew at most 317.4 ps (``u_merge/in_psum[187]``) against 320 ps; ir
  drop 1.42% (VDD) and 1.62% (VSS); 255.3 mW; 14,760 timed endpoints.

The project's checks on the changed top:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing (``make flat-timing``), four sessions
     - pass: func slow setup +3.9 ps, hold +6.8 ps; func fast hold +4.3 ps;
       shift slow hold +6.8 ps; shift fast hold +4.3 ps
   * - Clock across the hierarchy (``make clock-skew``)
     - pass: slow 500.2 to 559.9 ps, skew 59.7 ps; fast 325.0 to 385.2 ps,
       skew 60.2 ps; memories up to 534.0 ps (slow)
   * - Floorplan (``scripts/check_floorplan.tcl``)
     - FAIL: west band 53.3% (53.0% before the change), against 45% and at
       most 49%; channels 11.962 and 11.976 um; every other item passed
   * - SLVT share
     - 0.4%
   * - Scan shift (``make scan-shift-ssa_top``)
     - pass: 1,101 cycles through each of the 24 chains

Sign-off drc, faults and record were not run on this database. The hold
margins stay thin: +4.3 ps at FF at sign-off (a scan input of the load
unpacker) and in flat timing (whose worst path was not read).
