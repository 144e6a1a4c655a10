ssa_top-route-6
===============

The top's clock tree with a regional root for the west band alone, no wide-wire
rule on the tree's root nets, and buffers at the endpoints of an input port
whose own net cannot take more (the flow of the commit that adds this record).
Built outside ``make signoff`` from the placed database of ``ssa_top-route-5``
(the 31.5 um west band of commit ae85a79, whose flow places exactly as this
one), on the partition views of commit 911f40d and the partitions of
``ssa_top-route-4``: the tree stage and global routing on four threads,
detailed routing and the first change on six, the second change on four, all
at the lowest priority beside the release run of commit f466caf.

Release run of commit 8a9ef15
-----------------------------

``make signoff`` from a clean clone of commit 8a9ef15 (build folder under
``/var/cache``), started at 23:33 on 2026-12-21 with nothing beside it, ended
after 4 h 15 min: the first end-to-end result of ``make signoff``. The clone
lay where ``../shared/lock`` does not exist, so ``signoff``'s lock check was
not applicable in it.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Tile layout, four threads
     - pass, 3,809 s: setup +38.1 ps (SS), hold +5.3 ps (FF), both modes
   * - Merge layout, four threads
     - pass, 6,538 s: setup +3.8 ps (SS), hold +6.3 ps (FF), both modes
   * - ``signoff run`` of ``ssa_tile`` (3 jobs)
     - SIGNOFF PASS, 1,585 s
   * - ``signoff run`` of ``ssa_merge`` (3 jobs)
     - SIGNOFF PASS, 1,723 s
   * - Scan shift, floorplan and SLVT checks of both partitions
     - pass
   * - Top layout, twelve threads
     - pass, 4,567 s (tree stage 151 s, global routing 562 s, detailed
       routing 811 s with no marker left, then the two change passes);
       setup +14.4 ps (SS), hold +7.8 ps (FF), both modes
   * - Partition views for the flat checks
     - pass, 47 s
   * - ``signoff run`` of ``ssa_top`` (14 jobs)
     - SIGNOFF FAIL, 2,850 s: 28 checks passed; record ended in error, since
       ``runs/signoff.csv`` had no row for ``ssa_top``; drc open on the
       'tool:' row of rule M4.W.3 (976 markers); lock, frozen, antenna and
       rebuilt not applicable
   * - ``scripts/nested_macro_markers.py`` on those markers
     - pass: all 976 on the memories inside the partitions
   * - Scan shift (24 chains, 410 s), floorplan (west band 47.4%) and SLVT
       (0.5%) checks of the top
     - pass
   * - Four-state run, reset structure
     - pass
   * - Flat timing across the hierarchy, four sessions
     - pass, 638 s: setup +3.9 ps (SS), hold +5.6 ps (FF)
   * - Clock check across the hierarchy
     - pass: at most 558.4 ps (SS), skew 76.6 ps (SS) and 73.8 ps (FF)

Its closing count was 20 steps passed and one failed, the top's sign-off. The
partitions' routed databases were identical byte for byte to those of the
earlier release runs, and the top's placed, clock-tree, routed, final and
changed databases to those of this run, although this run had built them on
four to six threads: thread counts did not change the top's result here.

Beside ``levels`` (both partitions' reports say PASS), the whole run adds
what the ``--only`` run below left out: design, bench, coverage and mutants
passed on the top's RTL, the faults check found all four planted faults, and
goals passed (32 cycles a block). Its power figure includes the partitions:
254.5 mW on the workload at TT. ir read 1.62% on VDD and 1.83% on VSS, both at
activation bank 3; slew at most 318.5 ps at ``place2819/A`` against 320 ps.

The figures' row was then written by ``signoff run signoff/ssa_top.toml
--record`` on the same build (14 jobs, its own output folder): SIGNOFF OPEN,
28 checks passed, drc open on the 'tool:' row alone (976 markers again),
record not applicable while it writes, and 18 figures written to
``runs/signoff.csv`` (setup slack 14.405 ps, hold slack 7.843 ps, power
254.45 mW, 229,518 um of wire). With that row committed, a run of the top
compares its figures with it. ``make signoff`` accepts only SIGNOFF PASS, so
its top step is expected to fail on the drc 'tool:' row alone; no run of
``make signoff`` has been made with the row yet.

Release run of commit 0f9530e
-----------------------------

``make signoff`` from a clean clone of commit 0f9530e, which adds to 8a9ef15
the committed row of figures and records only, ran from 05:26:37 to 09:51:52
on 2026-12-22 (4 h 25 min; its first 20 minutes shared the machine with short
runs of the clock balance script on a copy of the earlier release build). The
clone lay beside ``../shared/lock`` this time, so ``signoff``'s lock check ran
at every level.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Tile layout, four threads
     - pass, 4,262 s
   * - Merge layout, four threads
     - pass, 7,109 s
   * - ``signoff run`` of ``ssa_tile`` and ``ssa_merge`` (3 jobs each)
     - SIGNOFF PASS both, 1,656 s and 1,753 s
   * - Scan shift (38 s and 55 s), floorplan and SLVT checks of both partitions
     - pass
   * - Top layout, twelve threads
     - pass, 4,787 s: setup +14.4 ps (SS), hold +7.8 ps (FF), both modes
   * - Partition views for the flat checks
     - pass, 39 s
   * - ``signoff run`` of ``ssa_top`` (14 jobs)
     - SIGNOFF OPEN, 2,938 s: 30 checks passed, lock and record among them;
       drc open on the 'tool:' row of rule M4.W.3 alone (976 markers, drc
       2,098 s); frozen, antenna and rebuilt not applicable
   * - ``scripts/nested_macro_markers.py`` on those markers
     - pass: all 976 on the memories inside the partitions
   * - Scan shift (24 chains, 404 s), floorplan and SLVT checks of the top
     - pass
   * - Four-state run, reset structure
     - pass
   * - Flat timing across the hierarchy, four sessions
     - pass, 618 s: setup +3.9 ps (SS), hold +18.9 ps (SS) and +5.6 ps (FF)
   * - Clock check across the hierarchy
     - pass

Its closing count was 20 steps passed and one failed: the top's sign-off,
whose SIGNOFF OPEN ``make signoff`` does not accept. So the top step fails on
the drc 'tool:' row alone, as the pending row of ``make signoff`` expected.
record compared the top's figures with the committed row and passed (power
254.45 mW). Every level's ``6_final.odb`` (tile, merge, the top before and
after the change) was identical byte for byte to that of the release of
commit 8a9ef15.

The hand-over views now committed under ``views/`` were written from this
build (``views/README.md``). Two runs of the top's abstract script on the
identical top databases of the two releases wrote the arcs of ``cfg_rst_n``,
which is timed against both clocks, in another order in the typical and fast
Liberty views (20 entries differ); the figures are the same. The order that
OpenSTA's model writer gives these arcs is not repeatable here, and the rebuilt
check compares entries in their order, so the top's Liberty views were first
left out of ``[[rebuilt]]`` (commit 9805ca6). Since commit 9540095
``scripts/views.sh`` writes every Liberty view with each pin's timing groups
sorted (``scripts/liberty_order.py``), and the top's views are compared too
(1cc1684; the next section).

Release run of commit 1cc1684
-----------------------------

``make signoff`` from a clean clone of commit 1cc1684 (under ``/work``, so the
lock was compared at every level), with nothing beside it but a six-minute CI run
of the same commit during the merge's layout, ran from 14:00:57 to 15:49:27 on
2026-12-22: 1 h 48 min, on a machine that ran the flow faster than the one of
the earlier releases (tile layout 1,538 s against 3,809 s). It is the first
release with the views steps: each level's hand-over views are written after
its layout and compared by ``signoff run``'s rebuilt check with those committed
under ``views/``, the Liberty views in the sorted order of
``scripts/liberty_order.py``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Tile layout and views, four threads
     - pass, 1,538 s: setup +38.1 ps (SS), hold +5.3 ps (FF), both modes
   * - Merge layout and views, four threads
     - pass, 2,639 s: setup +3.8 ps (SS), hold +6.3 ps (FF), both modes
   * - ``signoff run`` of ``ssa_tile`` (3 jobs)
     - SIGNOFF PASS, 701 s: 30 checks passed, lock and rebuilt (5 of 5:
       LEF, three Liberty views, scan definition) among them
   * - ``signoff run`` of ``ssa_merge`` (3 jobs)
     - SIGNOFF PASS, 748 s: 29 checks passed, rebuilt 5 of 5
   * - Scan shift (14 s and 21 s), floorplan and SLVT checks of both partitions
     - pass
   * - Top layout, twelve threads
     - pass, 1,790 s: setup +14.4 ps (SS), hold +7.8 ps (FF), both modes
   * - Partition views for the flat checks
     - pass, 19 s
   * - The top's hand-over views
     - pass, 64 s
   * - ``signoff run`` of ``ssa_top`` (14 jobs)
     - SIGNOFF OPEN, 1,421 s: 31 checks passed, lock, levels, record (20 of
       20) and rebuilt (5 of 5) among them; drc open on the 'tool:' row of
       rule M4.W.3 alone (976 markers, drc 988 s); frozen and antenna not
       applicable
   * - ``scripts/nested_macro_markers.py`` on those markers
     - pass: all 976 on the 20 memories inside the partitions
   * - Scan shift (24 chains, 222 s), floorplan and SLVT (0.5%) checks of the
       top
     - pass
   * - Four-state run, reset structure
     - pass
   * - Flat timing across the hierarchy, four sessions
     - pass, 347 s: setup +3.9 ps (SS), hold +18.9 ps (SS) and +5.6 ps (FF)
   * - Clock check across the hierarchy
     - pass: at most 558.4 ps (SS), skew 76.6 ps (SS) and 73.8 ps (FF)

Its closing count was 21 steps passed and one failed, the top's sign-off,
whose SIGNOFF OPEN ``make signoff`` does not accept. The top's figures equal
the committed row (setup slack 14.405 ps, hold slack 7.843 ps, power
254.45 mW, 229,520 um of wire); ir read 1.62% on VDD and 1.83% on VSS at
activation bank 3, and the worst slew 318.5 ps at ``place2819/A``. The earlier
release builds were on another machine and are gone, so the databases were
not compared byte for byte with them; the committed LEF, Liberty views and
scan definitions of every level, written from the build of commit 0f9530e,
equal this build's.

The model writer's order showed itself a third time: of the top's raw
Liberty views, the typical one came out with the timing groups of
``cfg_rst_n`` in another order than on the build of commit 0f9530e (40 lines
differ), the slow and fast ones in the same. After ``scripts/liberty_order.py``
all three equal the committed views. The partitions' raw views equal those of
that build as written.

What changed against ``ssa_top-route-5``
----------------------------------------

- ``CLOCK_REGIONS = west``: the drain band's registers stay on the clock
  pin's tree. In ``ssa_top-route-5`` the drain band had a root of its own,
  balanced at the slow corner only, which trailed the west band's by over
  100 ps at the fast corner and missed hold between the two.
- ``CTS_ARGS`` gains ``-apply_ndr none`` (below, global routing).
- ``flow/scripts/eco_port_hold.tcl``: where a buffer more on a port's own net
  would miss setup, each endpoint that the port reaches with less than the
  port margin (28 ps) gets buffers of its own next to its pin, as long as the
  pin keeps the change stage's setup margin (below, change stage).
- ``flow/eco.mk``: the change stage runs a second time on the extraction of
  its first result (below, change stage).

Tree stage
----------

With the west root alone, on the placement of ``ssa_top-route-5``, the tree
stage's hold repair inserted 1,082 buffers. Counted as in the record of
``ssa_top-route-5`` (every ``hold*`` instance), the database held 3,097 hold
buffers (225.8 um2), 2,223 of them within 30 um of the west edge, and the
floorplan check read the band at 46.9% (31.5 um).

Clock arrivals on placement estimates with the constraints' derates (own
OpenSTA script, latest and earliest arrival at each register's clock pin;
``core_clk`` registers only):

.. list-table::
   :header-rows: 1

   * - Registers
     - Slow corner
     - Fast corner
   * - West band, 2,050
     - 530.3 to 570.3 ps
     - 336.6 to 367.5 ps
   * - Drain band, 528
     - 529.6 to 552.6 ps
     - 346.1 to 360.4 ps
   * - Strips, 346
     - 461.5 to 554.2 ps
     - 297.0 to 363.5 ps

The two bands' ranges overlap at both corners, where the regional roots of
``ssa_top-route-5`` had left the drain band over 100 ps behind the west band
at the fast corner.

The same tree on the placement of ``ssa_top-route-4`` (the planned 30 um
band) inserted 2,135 hold buffers at the tree stage, and the floorplan check
read the band at 49.3%, over its 49% before global routing and the change
stage add their buffers. That build was not continued; the band stays at
31.5 um.

Global routing
--------------

With the tree builder's default rule of wider wires on each tree's root net,
global routing of the tree above failed. The root of the load unpacker's
second gated tree (``clknet_0_u_load_unpack/g_tile[1].held_clk``) fans out to
16 buffers within about 11 x 16 um of the banks' logic room; the router read a
demand of 200 tracks on a capacity of 17 in one tile at (11.4, 121.4) um,
dropped that net's rule (GRT-0273), and in its next extra iterations stopped
with an error of its own (GRT-0183, heap underflow during 3D maze routing, on
``clknet_delay_1_53598``). ``ssa_top-route-5`` had met the same warning on the
same net and ended without overflow. With ``-apply_ndr none`` global routing
ended with no overflow after 21 extra iterations (762 s on four threads). Its
repair left hold at the 10 ps margin (255 buffers) and setup at -16.8 ps on
one scan enable pin (``u_cfg_bridge/request_cfg``), which the sign-off modes
hold by case analysis. Band 47.2% at global route; 4,032 hold buffers
(293.9 um2), 2,341 within 30 um of the west edge.

Detailed routing ended with no marker in 25.5 minutes on six threads
(``ssa_top-route-4``: 48 minutes on twelve).

Change stage
------------

The change stage ran twice, the second time on the extraction of the first
one's result (``flow/eco.mk``, flow variants ``eco_first`` and ``eco``).

First pass: ``flow/scripts/top_eco.tcl`` read the clock sinks at 466.1 to
631.7 ps on the extracted tree, removed 42 balancing buffers and added one
(planned 486.1 to 566.1 ps), swapped the 15 clock gates to SLVT, split 114
nets for slew with 120 buffers, and inserted 1,459 hold buffers
(``ssa_top-route-5``: sinks at 437.1 to 577.6 ps, 198 balancing buffers added,
77 hold buffers).

- In its first build the port step left ``dr_ready`` at 14.6 ps: a buffer
  more on its net would have left setup at -18.2 ps, since the same net starts
  the drain port's slowest setup path. Flat timing of that database failed
  hold at the fast corner, -4.6 ps (func) and -3.1 ps (shift) from
  ``dr_ready`` to ``u_drain_port/last_taken``, and under 0 ps to three
  pointer registers. With the endpoint step the pass put 12 buffers at the
  endpoints of ``dr_ready`` and left no port under 28 ps (118 port buffers on
  81 ports), and routed 3,251 nets again with no marker. Flat timing then
  passed in all four sessions (hold +0.6 ps at the fast corner) and the clock
  check passed.
- ``signoff run --only`` on that database failed electrical: slew 345.0 ps
  at ``u_merge/in_psum[186]`` and 320.4 ps at ``u_merge/in_psum[29]``, against
  320 ps. The pass had not touched either net, and the route of
  ``in_psum[186]`` was the same before and after it (4,827 ohm in both
  extractions), but its capacitance had risen from 23.2 to 31.9 fF and its
  slew from 217.5 to 345.0 ps, with the new wires of the changed nets beside
  it. The pass repairs slew on the extraction from before its own wires.
  That run was stopped before its ir and lvs checks.

Second pass, on the extraction of the first: clock sinks at 481.8 to 565.4 ps,
2 balancing buffers removed; 12 pins over the 288 ps target, 2 drivers sized
up and 9 nets split with 10 buffers; 91 hold buffers; 21 port hold buffers on
21 ports, none under 28 ps; 260 nets routed again with no marker.

Results
-------

On the result of the second pass:

.. list-table::
   :header-rows: 1

   * - Check
     - ``ssa_top-route-6``
     - ``ssa_top-route-4``
   * - ``signoff run --only`` (below)
     - 21 checks passed (drc, levels, faults, record and the function
       checks not run; lock and antenna not applicable there)
     - 23 checks passed (drc and function checks not run)
   * - Sign-off timing, func and shift
     - setup +14.4 ps (SS), hold +7.8 ps (FF) and +27.1 ps (SS); slew at
       most 318.5 ps (``place2819/A``) against 320 ps
     - setup +13.8 ps (SS), hold +4.3 ps (FF); slew at most 317.4 ps
   * - Floorplan check (``scripts/check_floorplan.tcl``)
     - pass, all 91 items; west band 47.4% (31.5 um)
     - FAIL, west band 53.3% (30 um)
   * - Hold buffers (all; within 30 um of the west edge)
     - 5,721 (417.1 um2); 2,631 (191.8 um2)
     - 8,060 (587.6 um2); 5,292 (385.8 um2)
   * - Cells, SLVT share (``flow/scripts/slvt_share.tcl``)
     - 18,319, 0.5%
     - 20,694, 0.4%
   * - Flat timing, func slow
     - pass: setup +3.9 ps, hold +18.9 ps
     - pass: setup +3.9 ps, hold +6.8 ps
   * - Flat timing, func fast
     - pass: hold +5.6 ps
     - pass: hold +4.3 ps
   * - Flat timing, shift slow and fast
     - pass: hold +18.9 ps (SS) and +5.6 ps (FF)
     - pass
   * - Clock check, slow corner
     - pass: 481.8 to 558.4 ps, skew 76.6 ps
     - pass: 500.2 to 559.9 ps, skew 59.7 ps
   * - Clock check, fast corner
     - pass: 321.9 to 395.8 ps, skew 73.8 ps
     - pass: 325.0 to 385.2 ps, skew 60.2 ps
   * - Scan shift through the 24 chains
     - pass (1,101 cycles)
     - pass
   * - Flow's drop analysis, VDD and VSS
     - 1.65% and 1.22%
     - not compared

``signoff run signoff/ssa_top.toml --only`` with every check but drc, levels,
faults, record and the function checks that CI runs on the same RTL (design,
bench, coverage, mutants), on four jobs (1,908 s): 21 checks passed, namely
placement, size, structure, grid, equiv, electrical, parasitics, corners,
slack, crossings, routing, exceptions, clocks, constrained, sdc, gatesim,
macros, rtl, power, ir (1.61% on VDD and 1.83% on VSS against 2.0%, both at
activation bank 3) and lvs. Lock was not applicable in the clone the run
started from, and antenna is not applicable on the kit. Its power figure
(48.0 mW) leaves out the partitions, since levels was not run. The same run on
the first pass's database passed the same checks but electrical, and was
stopped before ir and lvs had ended.

``signoff run signoff/ssa_top.toml --only drc`` (signoff 1.6d, eleven jobs,
2,642 s) on the same database: OPEN. Three of its four items passed; rule
M4.W.3 failed with 976 markers in the deck's 141 windows of the die's 703,
which stands as the 'tool:' row of ``signoff/pending``. The stand-in check
``scripts/nested_macro_markers.py`` found all 976 on the 20 memories inside
the partitions and passed. The run also reported 210,459 markers in 19 rules
that the kit's stock blocks break too, which it does not judge.

.. image:: ssa_top-route-6.png
   :alt: routed top with the west band's own clock root

The routed and changed top (signal wires by layer; partitions blank), drawn by
``flow/scripts/final_image.py``. Its placement is that of
``ssa_top-route-5`` (picture in that record).
