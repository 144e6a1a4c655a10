ssa_top-route-3
===============

The top built again from synthesis (flow of commit 132f2d1, twelve threads) on
partition views that state the kit's transition limit on their pins, with the
change stage keeping the project's cell list and repairing slew on extracted
wires. The partitions are those of ``ssa_tile-route-3`` and
``ssa_merge-route-4``, rebuilt byte for byte. Sign-off drc of the top was run
once, on the changed top of ``ssa_top-route-2``.

Why the top was built again
---------------------------

``write_timing_model`` writes no ``max_transition`` on a partition's pins, so
neither the top's repair nor sign-off's electrical check saw the slew at a
partition's pins. Read with views that carry the kit's 320 ps
(``flow/scripts/top_abstract.tcl`` now adds it to every input and as the
library default), the routed top of ``ssa_top-route-2`` had 139 pins over the
limit: up to 875 ps at the south tiles' ``act_sample`` inputs, whose pins face
the narrow corridor at the die's south edge, and up to 442 ps at the merge's
``in_psum`` inputs. New views change the top's synthesis inputs, so the top
was built from synthesis.

The change stage of ``ssa_top-route-2`` had also never applied
``DONT_USE_CELLS``: its repair put 189 HB4xp67 and 3 HB1xp67 cells in the top,
two of them as wire buffers (chosen with no wire modelled, EST-0027) on strip
feed nets that then reached 491 ps. The stage now applies the cell list and
replaces ``repair_design`` with ``flow/scripts/eco_slew.tcl``, which sizes a
driver on its net's extracted parasitics, or splits the net with a buffer
halfway to its far loads.

The top's stages run on twelve threads (the partitions stay on four), so that
``make signoff`` fits a working session.

Layout
------

Placement repaired 42 slew violations with 190 buffers (west band 44.2%).
After the tree, the flow's hold repair inserted 2,996 buffers (2,083 endpoints,
worst -56.9 ps, mostly scan inputs, the load unpacker and the banks' write
data); global routing had no overflow, and its repair inserted 146 buffers on
130 nets for slew and 1,189 hold buffers. Detailed routing ended with no marker
(4,379, 488, 271, 4, 2, 2, 0 by iteration) in 55 minutes.

Change stage (``make eco-ssa_top``, 12 threads)::

   [INFO FLW-0936] 15 clock gates swapped to SLVT.
   [INFO FLW-0931] Clock sinks before the change: 454.9 to 574.5 ps.
   [INFO FLW-0932] Clock change: 2 balancing buffers removed, 6 added (20.1 ps each).
   [INFO FLW-0952] Slew over 288 ps at 82 pins: 65 drivers sized up, 13 nets split with 14 buffers.
   [INFO RSZ-0032] Inserted 943 hold buffers.
   [INFO FLW-0934] 2007 nets routed again.

Detailed routing after the change ended with no marker (5,932, 358, 275, 6, 0)
in about 50 minutes.

.. image:: ssa_top-route-3.png

Results
-------

``signoff run signoff/ssa_top.toml --only`` with every check but drc and the
function checks (bench, coverage, mutants, rtl), on the changed top:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, equiv, structure, crossings, gatesim, placement, grid, routing, power, macros, constrained, clocks, exceptions, sdc, corners, parasitics
     - passed
   * - ir
     - passed: 1.42% on VDD and 1.62% on VSS against 2.0%, worst at ``g_bank[3]``
   * - lvs
     - passed (20,440 nets)
   * - slack
     - failed: hold at FF -4.4 ps at 9 endpoints (tns -26.0 ps), in both
       modes, from ``u_block_sequencer/g_table[2]`` entries to the
       ``g_tile[2]`` counters of the block sequencer; setup +13.1 ps at SS
   * - electrical
     - open: slew over 320 ps at 17 merge input pins at SS, up to 472 ps at
       ``u_merge/in_lane[43]`` (10 at TT and FF)

Figures of that run: 14,760 timed endpoints, 255.2 mW, SLVT 0.5% (88 of
19,457 cells).

The 17 merge pins are driven from buffers in the channel between the south
tiles, about 120 um away around ``u_tile3``. The stage sized those drivers on
their old routes; a resized driver routes its net again, and the new route
decided the slew. Commit c9dba26 splits any net that reaches past 60 um, at a
point moved out of the partitions; a dry run of the stage to its placement on
this top split 77 nets with 78 buffers, all placed legally. It has not been
routed yet.

The hold misses sit on paths between registers of the top: the launch flops
are clocked through a clock gate that the stage made SLVT, the capture flops
from the tree's latest leaves (371.4 ps at FF, against 277.5 ps at launch).
The stage repaired hold with an 8 ps margin on the extracted parasitics of the
routes before its change; after the changed nets were routed again, these 9
endpoints missed by up to 4.4 ps. Which wires moved has not been traced, and
the misses are not yet mended.

The project's own checks on the changed top:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, func slow and shift slow
     - pass: setup +3.9 ps, hold +18.8 ps (func); hold +0.4 ps (shift)
   * - Flat timing, func fast
     - FAIL: hold -8.6 ps (tns -123.2 ps), from ``ld_data[34]`` to ``u_load_unpack/entry[174]``
   * - Flat timing, shift fast
     - FAIL: hold -9.1 ps (tns -79.0 ps), from ``scan_in[8]`` into ``u_tile2``
   * - Clock across the hierarchy
     - pass: slow 480.5 to 553.5 ps, skew 73.0 ps; fast 313.5 to 379.4 ps, skew 65.9 ps
   * - Floorplan
     - FAIL: west band 53.2% after routing (44.2% placed), against 45% and at most 49%
   * - SLVT share
     - 0.5%
   * - Scan shift (``scripts/scan_shift.sh ssa_top``)
     - pass: 1,101 cycles through each of the 24 chains

Flat timing's worst hold paths start at input ports (``ld_data``,
``scan_in``); sign-off's worst are between the top's registers. Why sign-off
passes the port paths that flat timing fails has not been traced.

Sign-off drc of the top
-----------------------

``signoff run signoff/ssa_top.toml --only drc`` on the changed top of
``ssa_top-route-2`` (141 of 703 windows, 65 minutes on 6 cores) failed one rule,
``M4.W.3``, with 853 markers. ``scripts/nested_macro_markers.py`` places every
one of them on one of the 20 memories inside the partitions (217 on the column
map memory of ``u_tile2``, 636 on the merge's accumulator banks): there the
partitions' grid drops vias onto the memories' M4 supply pins. Each partition's
own drc draws its memories as their LEF pins; the top's drc draws only the
top's own black boxes, so at the top each via's 96 nm M4 pad stands alone. The
row in ``signoff/pending`` is a 'tool:' row, and the script stands in for it
in ``make signoff``. It was seen to fail on one added marker at (10, 10) um.
Every other marker lies in rules that stock blocks break too.

Change stage of commit c9dba26
------------------------------

The same routed top was changed again with the stage of commit c9dba26
(``make eco-ssa_top``, 12 threads), which splits a net reaching past 60 um
instead of sizing its driver::

   [INFO FLW-0932] Clock change: 2 balancing buffers removed, 6 added (20.1 ps each).
   [INFO FLW-0952] Slew over 288 ps at 82 pins: 1 drivers sized up, 77 nets split with 78 buffers.
   [INFO RSZ-0032] Inserted 943 hold buffers.
   [INFO FLW-0934] 2007 nets routed again.

Detailed routing after the change ended with no marker (5,490, 344, 287, 3,
0) in about 45 minutes. The figures above this section are those of the first
change; this database replaces it as the top's latest.

.. image:: ssa_top-route-3-change2.png

``signoff run --only`` on it (every check but drc and the function checks, in
two runs): every item passed but the two stale pending rows of electrical
and slack, under which nothing failed any more. ir drop 1.42% (VDD) and 1.62%
(VSS), lvs passed (20,504 nets), 255.2 mW. Slew at most 318.7 ps
(``u_merge/in_lane[7]``, SS) against 320 ps; setup +11.4 ps (SS); hold +2.2 ps
(func FF, ``ld_data[2]`` to ``u_load_unpack/entry[142]``) and +0.4 ps (shift
FF, ``scan_in[21]`` into the block sequencer). Both rows are removed. Both
margins are thin: the slew is 1.3 ps under the limit and hold 0.4 ps over.

The project's checks on it: the clock check passed (slow 480.6 to 553.3 ps,
skew 72.8 ps; fast 313.5 to 375.4 ps, skew 61.9 ps); flat timing passed at
func slow (setup +3.9 ps, hold +18.8 ps) and failed hold on input port paths
in the other three sessions: func fast -4.7 ps (``ld_data[2]`` to
``u_load_unpack/entry[142]``, where sign-off reads +2.2 ps), shift slow -0.2
ps, shift fast -10.1 ps (``scan_in[8]`` into ``u_tile2``). Scan shift through the 24 chains passed. The top's SDC sets
the ports' delays against the mean clock arrival (``at_mean_arrival``), which
flat timing takes over every register of the hierarchy and sign-off over the
top with its partitions' views; that is one difference between the two
readings, not yet shown to be the whole of it. The west band is at 53.2%.

Release run
-----------

``make signoff`` was started at 20:02 from a clean clone of commit 132f2d1
(build folder under ``/var/cache``), beside the builds above. Its partitions
came out identical byte for byte to the builds above (databases, netlists,
SPEF but for its date line, all six Liberty views), and ``signoff run`` gave
SIGNOFF PASS for ``ssa_tile`` (1,840 s on 3 cores) and ``ssa_merge`` (1,935 s);
their scan shift, floorplan and SLVT checks passed. The partitions' layouts
took 72 and 119 minutes side by side. Its top was routed by 23:23 (detailed
routing 46 minutes on 12 threads), identical to the top above in its placed
and final databases, netlist and DEF (the synthesized netlist differs only in
the source paths it names). Its change stage was stopped at 23:40, during
detailed routing, to free the cores for the change stage of commit c9dba26:
with the top's sign-off still to come, the run could not have ended before
this session landed, and its change stage was that of the run above. The run
has no end-to-end result.

Change stage of commit 845cfcb
------------------------------

Flat timing of the change of commit c9dba26 failed hold on input port paths
that sign-off passed. A port-by-port comparison at FF (each input port's worst
hold slack, flat against the change stage's own timing on the top's views)
gave two causes:

* Wherever a port path ends at the top's own registers, flat timing read it
  7.7 ps shorter. The SDC counts the ports from the register nearest the mean
  clock arrival (``at_mean_arrival``); flat timing takes that mean over every
  register of the engine (reference ``u_merge/u_drain/entry_data[1][65]``,
  301.0 ps early), the top over its own registers, the partitions being
  blocks there (306.8 ps at sign-off). The ports' contract is the engine's,
  so flat timing's reading stands.
* Into ``u_tile2`` the gap was 18.4 to 20.3 ps (``scan_in[8]`` to ``[11]``),
  into the other partitions 0 to 9 ps. The tile's fast view gives
  ``scan_in[0]`` a fall hold figure of 93.1 ps; the tile's own netlist and
  parasitics, timed alone with the view's SDC, need 104.6 ps at that pin
  (clock 126.5 ps to the first flop of the chain, hold 5.9 ps, data 27.8 ps),
  so the view reads this pin about 11.5 ps short. Why
  ``write_timing_model`` gives the lower figure has not been traced; the other
  partition pins are not compared one by one, and flat timing is the check
  that covers them.

``flow/scripts/eco_port_hold.tcl`` now buffers each input port's own net,
next to its first load, until the port's hold slack in the stage reaches
28 ps (``ECO_PORT_HOLD_MARGIN_PS``), unless the port's setup slack would drop
under the stage's 5 ps. The same routed top was changed with the stage of
commit 845cfcb (12 threads)::

   [INFO FLW-0932] Clock change: 2 balancing buffers removed, 6 added (20.1 ps each).
   [INFO FLW-0952] Slew over 288 ps at 82 pins: 1 drivers sized up, 77 nets split with 78 buffers.
   [INFO FLW-0960] Port hold: 74 buffers on 66 ports; 0 ports under 28 ps:
   [INFO FLW-0934] 2147 nets routed again.

Detailed routing after the change ended with no marker. This database
replaces the one of commit c9dba26 as the top's latest.

.. image:: ssa_top-route-3-change3.png

``signoff run --only`` on it (every check but drc, the function checks,
faults and the checks that compare records and levels; build/signoff/top6):
15 of 15 checks passed. Setup +6.4 ps at SS (``u_load_unpack/g_tile[1].word[0]``
to the write data of ``g_bank[1]``, +12.0 ps on the previous database); hold
+5.7 ps at FF in both modes (was +2.2 and +0.4 ps); slew at most 318.7 ps
(``u_merge/in_lane[7]``, SS); ir drop 1.42% (VDD) and 1.62% (VSS); lvs passed;
255.2 mW; 14,760 timed endpoints.

The project's checks on it:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing (``make flat-timing``), four sessions
     - pass: func slow setup +3.9 ps, hold +18.8 ps; func fast hold +4.5 ps
       (``ld_data[34]``, which got no buffer of its own); shift slow hold
       +12.1 ps; shift fast hold +2.0 ps (``scan_in[8]`` into ``u_tile2``)
   * - Clock across the hierarchy
     - pass: slow 480.6 to 553.6 ps, skew 73.1 ps; fast 313.5 to 375.4 ps, skew 61.9 ps
   * - Floorplan
     - FAIL: west band 53.2% after routing, against 45% and at most 49%
   * - SLVT share
     - 0.4% (88 of 19,595 cells)
   * - Scan shift (``make scan-shift-ssa_top``)
     - pass: 1,101 cycles through each of the 24 chains

``ld_data[34]`` had 28 ps or more in the stage and 4.5 ps in flat timing,
more than the 7.7 ps of the reference accounts for; the stage takes the
reference register before its clock change moves the tree's balancing
buffers, which may account for the rest, but that has not been traced. The
hold margins in flat timing (2.0 ps) and at sign-off (5.7 ps) stay thin.

Partition views of commit 911f40d
---------------------------------

The 11.5 ps at ``scan_in[0]`` of ``ssa_tile`` was traced in the tile's own
timing at FF. Written from the view's SDC, the hold figure is 93.1 ps with
the data inputs' ``set_driving_cell`` (BUFx4) and 98.4 ps without it; the
tile's own netlist and parasitics with the SDC's derates need 104.6 ps. The
figure does not move with ``set_timing_derate`` or clock uncertainty, so
``write_timing_model`` leaves the derates out. ``flow/scripts/top_abstract.tcl``
had removed the driving cell from the clock port only; since commit 911f40d
it removes every ``set_driving_cell``, as the plan asks for the views. Views
written by that script from the routed partitions, in a scratch folder:

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Hold figures of the input pins
     - Setup figures
   * - ``ssa_tile`` (129 pins), FF
     - up 2.5 to 7.3 ps (mean 3.6)
     - down 2.7 to 7.5 ps
   * - ``ssa_tile``, SS
     - up 5.9 to 18.5 ps (mean 8.4)
     - down 6.4 to 18.9 ps
   * - ``ssa_merge`` (450 pins), FF
     - up 2.0 to 8.2 ps (mean 3.0)
     - down 2.1 to 8.2 ps
   * - ``ssa_merge``, SS
     - up 5.0 to 21.3 ps (mean 6.8)
     - down 5.4 to 21.5 ps

The clock tree paths and the output arcs are the same. The top of this run
was built, changed and signed off on the earlier views; it has not been
rebuilt on these.

Full sign-off of the change of commit 845cfcb
---------------------------------------------

``signoff run signoff/ssa_top.toml`` whole (4 jobs) on the database of the
change of commit 845cfcb. Every check that ended passed, but drc: lock,
placement, size, structure, design, grid, equiv, routing, power, parasitics,
electrical, corners, slack, crossings, coverage, bench, macros, exceptions,
constrained, gatesim, clocks, sdc, rtl, ir, lvs, mutants (5,394 s), levels
and goals. drc failed rule ``M4.W.3`` alone, with 1,102 markers (141 of 703
windows); ``scripts/nested_macro_markers.py`` placed all of them on the 20
memories inside the partitions, as on ``ssa_top-route-2`` (853 markers
there): the 'tool:' row of ``signoff/pending``. The run was stopped by a
restart of the machine before its faults and record checks had ended, so it
gave no verdict; its log was lost with the machine.

Release run of commit 2daa9e2
-----------------------------

``make signoff`` from a clean clone of commit 2daa9e2, started at 01:15 on
2026-12-21, with other work beside it at lower priority. The partitions'
layouts took 4,301 s (tile) and 7,384 s (merge) side by side; ``signoff
run`` gave SIGNOFF PASS for both (2,184 s and 2,319 s on 3 cores), and their
scan shift, floorplan and SLVT checks passed. Whether they came out identical
to the earlier builds was not compared. The top's layout, change stage
included, took 9,131 s (03:22 to 05:54 on 12 threads). The top's
``signoff run`` (14 jobs) had been running for about ten minutes when a
restart of the machine stopped it; the run has no end-to-end result, and its
build folder was lost with the machine.
