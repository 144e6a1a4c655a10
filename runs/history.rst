Run history
===========

The base design (revision 1) is built as two hardened partitions, ``ssa_tile``
and ``ssa_merge``, and the top, ``ssa_top``, that contains them. This record
follows the sign-off state of each level through the runs that decided it.
The individual records in this folder give the diagnosis and the figures of
each run, and ``runs.csv`` their table.

Partitions
----------

``signoff run`` gave SIGNOFF PASS for ``ssa_tile`` on run ``ssa_tile-route-3``
and for ``ssa_merge`` on run ``ssa_merge-route-4``, both built from the RTL of
commit 578fb4c. Rebuilt from synthesis with the frozen outlines of commit
d954069, both came out identical byte for byte to those runs, and
``signoff run`` gave SIGNOFF PASS again for both at commit d54a4eb. Both
passed again in every release run from commit 132f2d1 on (the table below),
and their own checks passed. From the release of commit 9da4690 on, their
layouts gave the same timing figures every time (tile setup +38.1 ps at SS
and hold +5.3 ps at FF, merge +3.8 ps and +6.3 ps).

Top
---

The top's flow changed in commit 7b8daa9 (run ``ssa_top-route-6``). The west
band's registers hang from a clock root of their own, and the band is 31.5 um
wide in the same outline. The tree's root nets take no rule of wider wires.
The change stage buffers the endpoints of an input port whose own net cannot
take another hold buffer, and it runs twice, the second time on the
extraction of its first result. Run ``ssa_top-route-6`` was built with that
flow outside ``make signoff``, from the placement of ``ssa_top-route-5`` on
the partitions of ``ssa_top-route-4``, and was routed and changed with no
router marker.

On that database ``signoff run --only`` with every check but drc, the
function checks that CI runs (design, bench, coverage, mutants), faults,
record and levels passed 21 checks. Among them were slack (setup +14.4 ps at
SS, hold +7.8 ps at FF in both modes), electrical (slew at most 318.5 ps
against 320 ps), ir (1.61% on VDD and 1.83% on VSS against 2.0%) and lvs.
``signoff run --only drc`` (signoff 1.6d, 2,642 s) gave SIGNOFF OPEN on rule
M4.W.3 alone, which stands as the 'tool:' row of ``signoff/pending``, and its
other three items passed. All 976 markers lie on the memories inside the
partitions, which the top's drc leaves empty, as on ``ssa_top-route-3`` with
1,102. ``scripts/nested_macro_markers.py`` stands in for that rule and
passes. The project's own checks passed on the same database. The floorplan
check passed all its items with the west band at 47.4%. Flat timing across
the hierarchy passed in all four sessions (setup +3.9 ps, hold +18.9 ps at
SS and +5.6 ps at FF). The clock check passed with insertion at most
558.4 ps and skew 76.6 ps at SS and 73.8 ps at FF, and scan shift passed
through the 24 chains.

The first pass of that change stage alone had left two merge inputs over the
slew limit (345.0 ps), because its new wires added coupling to nets that it
had not touched. The second pass mends them. The previous flow (commit
76101a8, run ``ssa_top-route-4``) passed 23 sign-off checks, flat timing and
the clock check, but failed the floorplan check with the west band at 53.3%.
Run ``ssa_top-route-5`` (regional roots for both bands) failed hold and the
clock check.

Release runs
------------

A release run is ``make signoff`` from a clean clone of one commit. It
accepts only SIGNOFF PASS, so it fails on the top's sign-off for as long as
the drc 'tool:' row stays open.

.. list-table::
   :header-rows: 1
   :widths: 12 22 14 52

   * - Commit
     - Start
     - Duration
     - Result
   * - 132f2d1
     - 20:02, 2026-12-20
     - stopped at 23:40
     - Partitions SIGNOFF PASS. The top was stopped in its change stage to
       free the cores for the change of commit c9dba26. No end-to-end
       result (``ssa_top-route-3``).
   * - 2daa9e2
     - 01:15, 2026-12-21
     - stopped after 05:54
     - Partitions SIGNOFF PASS. The top's layout took 9,131 s (03:22 to
       05:54), and a restart of the machine stopped its ``signoff run``
       after about ten minutes. No end-to-end result (``ssa_top-route-3``).
   * - 9da4690
     - 06:08, 2026-12-21
     - stopped after the partitions' checks
     - Partitions SIGNOFF PASS. The top failed global routing with 249
       overflow on a scan link across the merge. No end-to-end result
       (``ssa_top-route-4``).
   * - 76101a8
     - 12:13, 2026-12-21
     - stopped at about 15:15
     - Partitions SIGNOFF PASS. The top was stopped in detailed routing.
       No end-to-end result (``ssa_top-route-4``).
   * - f466caf
     - 17:51, 2026-12-21
     - stopped at 22:08 (4 h 17 min)
     - Partitions SIGNOFF PASS. The top was stopped in the change stage's
       detailed routing. No end-to-end result (``ssa_top-route-4``).
   * - 8a9ef15
     - 23:33, 2026-12-21
     - 4 h 15 min
     - 20 of 21 steps passed. The top's ``signoff run`` failed, because its
       record check found no row of figures committed, and drc was open on
       the 'tool:' row (``ssa_top-route-6``).
   * - 0f9530e
     - 05:26, 2026-12-22
     - 4 h 25 min
     - 20 of 21 steps passed. The top gave SIGNOFF OPEN on the drc 'tool:'
       row alone (``ssa_top-route-6``).
   * - 1cc1684
     - 14:00, 2026-12-22
     - 1 h 48 min
     - 21 of 22 steps passed. The top gave SIGNOFF OPEN on the drc 'tool:'
       row alone (``ssa_top-route-6``).
   * - 8738fb2 (release 1.0)
     - 02:48, 2026-12-23
     - 5 h 35 min (last step 08:23)
     - Both revisions. 39 of 41 steps passed. Every partition SIGNOFF PASS;
       the base's top SIGNOFF OPEN on the drc 'tool:' row alone; the drop's
       top SIGNOFF FAIL on rebuilt, record and faults, from files committed
       for its earlier build, with drc open on its own 'tool:' row. Every
       own check passed (``ssa_top-route-6``, ``ssa_top_drop-route-2``).
   * - 5206d78 (release 1.1)
     - 21:29, 2026-12-23
     - 2 h 21 min
     - Both revisions, in the script's order with no step run by hand. 41 of 43
       steps passed. Every partition SIGNOFF PASS; both tops SIGNOFF OPEN
       on their drc 'tool:' row alone. Every own check passed
       (``ssa_top-route-7``, ``ssa_top_drop-route-3``).

The release of commit 1cc1684 rebuilt every level with the same timing
figures as before and wrote each level's hand-over views, which the rebuilt
check of ``signoff run`` found equal to those committed under ``views/`` at
every level. Its passing steps were both partitions' SIGNOFF PASS and own
checks, the top's layout and views, scan shift, the floorplan and SLVT checks,
the stand-in check of the drc markers, the four-state run, the reset
structure check, flat timing and the clock check. The top's ``signoff run``
passed 31 checks, among them lock, levels, record, rebuilt, faults, mutants,
coverage and power (254.45 mW with the partitions). Its drc was open on the
'tool:' row of rule M4.W.3 alone, tried again with signoff 1.6d, with the
same 976 markers, all on the memories inside the partitions. Since
``make signoff`` accepts only SIGNOFF PASS, the run failed on the top's
sign-off, and the design is not signed off.

The releases of commits 0f9530e and 8a9ef15 ran on another machine and gave
the same layouts and verdicts, except that the top's record check of 8a9ef15
failed, as no row of figures had been committed then. Between those releases
and that of 1cc1684, the top's clock balance came to find each memory's
clock region by the regional roots' own test (commits fa5e086 and 4ae7002),
the stock flow's finish stage stopped writing a level's GDS again on every
call (61e8aa7), and the hand-over views came in (e2924f1, 9805ca6, 9540095).

The final RTL drop (revision 2) had not been built at the time of the
release of commit 1cc1684.

Release 1.0 is the run of commit 8738fb2, the first with both revisions. It
started from a clean clone of commit dce2c10; 8738fb2, which changes only
the top's clock balance, was checked out in that clone at about 03:50,
while the partitions' layouts ran and before any stage that reads the
balance script, so every stage ran on 8738fb2's files. Every level of the
base and the drop's tile came out byte-identical to their builds of the
session before (``6_final.odb`` of tile, merge and top, and the drop tile),
and the base's views were rebuilt equal. The script ran the drop top's
checks only after the base top's (its ``signoff run`` took 6,936 s at three
jobs), which would have ended past the working session, so once the drop's
layout had passed, the script was stopped in that wait at 07:22 (make
exits 2) and the drop top's steps were run by hand with the script's own
step names and commands, beside the base top's: hierarchy views and views
first, then its ``signoff run`` at eleven jobs with the drc stand-in after
it, beside its own checks. The base top's steps went on from the stopped
script and ended at 08:23; the summary of all 41 steps was then taken with
the script's ``summary`` function. ``scripts/signoff.sh`` now runs the
tops' checks in that way (commit 97d14a6); that order has not yet run in a
whole release.

Its verdicts: ``ssa_tile`` (31 checks), ``ssa_merge`` (30),
``ssa_tile_drop`` (32) and ``ssa_merge_drop`` (30) SIGNOFF PASS, with their
scan shift, floorplan and SLVT checks. ``ssa_top`` SIGNOFF OPEN, 31 passed,
drc open on M4.W.3 alone (976 markers; power 254.28 mW). ``ssa_top_drop``
SIGNOFF FAIL, 29 passed: rebuilt failed on route-1's committed Liberty
views, record on route-1's cell area (2,512.2 recorded, 2,397.6 built), and
faults because its two fault items, which could not run on route-1, now
pass, so their pending rows had to go; drc open on its M4.W.3 row (976
markers, all on the partitions' memories by the stand-in). Own checks of
both tops: scan shift, floorplan, SLVT, four-state, reset structure, the
drc stand-in, flat timing (base +3.9 ps setup at SS, +5.6 ps hold at FF;
drop +3.9 ps and +5.5 ps) and the clock check (skew 76.6 ps base, 69.9 ps
drop, at SS) all passed. ``make signoff`` accepts only SIGNOFF PASS, so the
two tops' sign-off steps failed.

Final RTL drop
--------------

The drop's tile was built and judged at placement, then routed in three
versions of its row input (run ``ssa_tile_drop-route-1``). The kept version
was built again after its tile control got the reset-held guard for its
assertions, by the ``make signoff`` run of commit 21fc8bc on a new machine:
setup +18.6 ps at SS, hold +5.4 ps at FF, its LEF identical to the base's
committed LEF. That run was stopped after the partitions' layouts, so that
the two tops could be built side by side; it gave no end-to-end result.
``signoff run`` with ``--record`` on that build gave SIGNOFF PASS for
``ssa_tile_drop`` (31 checks, rebuilt 5 of 5, frozen, gatesim, mutants 28 of
30 and 16 of 20) and for ``ssa_merge_drop`` (29 checks, the base's merge as
revision 2's merge).

The drop's top (run ``ssa_top_drop-route-1``, flow of commit 659f2e8) routed
with no marker and meets setup and hold in its own timing (+14.3 ps at SS,
+8.0 ps at FF). Its LEF is identical to the base's, and its scan shift,
floorplan, SLVT and four-state checks pass, as does the reset structure
check once the drop's file list names its new module (commit a08f2a3). Its
flat timing misses setup by 25.9 ps in func at SS, and its clock check
fails (the merge clocked up to 642.9 ps, skew 160.8 ps), both from the
drop's tree hanging the merge from the root buffer by long wires. Those two
stand as the project's own open rows, and the drop is not closed.

The clock balance of commit 8738fb2 feeds a partition from the register
tree only (record ``runs/ssa_top_drop-route-2.rst``). The base's tree stage
gives the same database byte for byte with it; the drop's top, built again
by the release run of that commit (run ``ssa_top_drop-route-2``), passes its
clock check (69.9 ps of skew at SS, every flop at most 554.9 ps) and flat
timing in all four sessions, with +25.1 ps of setup and +8.1 ps of hold in
its own timing.

Core reset mend
---------------

After release 1.0 the top's reset control caught ``core_rst_n`` twice in
``core_clk``, once for the drain port alone. A reset pulse shorter than a
cycle in mid-drain could let a beat of the abandoned drain leave the port
when the two synchronizers resolved it a cycle apart, or when one resolved
it into a single cycle. Commit c4f36b9 catches the pin once, holds the core
reset for two cycles at least, and keeps the drain port in reset until the
merge's reset has cleared its drain output. The reset pulse bench and the
reset structure check fail on the earlier RTL and pass on the new one.

Both tops were rebuilt from synthesis on a new machine with an empty build
folder, from a clean clone of commit 5c13e9a, with the release script's
commands run by hand (runs ``ssa_top-route-7`` and
``ssa_top_drop-route-3``). The partitions gave views equal to the committed
ones and SIGNOFF PASS at both revisions. The base top's first ``signoff
run`` failed its clocks check on seven register clock pins over 60 ps of
slew at the typical corner, which the change stage did not time. The change
stage now splits such clock leaves (commit fb058c0), and, run again on the
same routed databases, mended the base and left the drop as it was. Both
tops then gave SIGNOFF OPEN on their drc 'tool:' row alone, and every own
check passed: scan shift, floorplan, SLVT, four-state, reset structure,
reset pulse, the drc stand-in, flat timing (base +2.3 ps setup at SS, +5.6
ps hold at FF; drop +3.9 ps and +5.4 ps) and the clock check (skew 63.3 ps
base, 53.5 ps drop, at SS).

Release 1.1 is the run of ``make signoff`` that started at 21:29 from a
clean clone of commit 0e55bef; commit 5206d78, whose changes since are
documents, run records and the two Icarus benches' build script, was
checked out in that clone at about 21:55, while the partitions' layouts
ran and before any step that reads those files. Every level of both
revisions came out byte-identical to the build of runs ``ssa_top-route-7``
and ``ssa_top_drop-route-3`` (``6_final.odb`` of tile, merge, drop tile
and both tops after the change), and every hand-over view was equal to the
committed one. It ran the script's order as written, the drop top's checks
beside the base top's, in 2 h 21 min: 41 of 43 steps passed, and the two
tops' sign-off steps failed because ``make signoff`` accepts only SIGNOFF
PASS (``ssa_top`` SIGNOFF OPEN (31 checks passed), ``ssa_top_drop`` SIGNOFF OPEN (32 checks passed), each on its drc
'tool:' row alone).
