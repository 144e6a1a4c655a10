ssa_top-route-7
===============

The top rebuilt from synthesis with the core reset of commit c4f36b9, on the
flow of release 1.0 (commit 8738fb2), which is otherwise unchanged. The
build is that of a clean clone of commit 5c13e9a on a machine with an empty
build folder, so the partitions were built again first.

Cause
-----

``core_rst_n`` was caught twice in ``core_clk``: by ``u_core_sync``, whose
output reset the top's logic and, one register later, the merge, and by
``u_drain_sync``, which reset the drain port in the east band. The merge and
the drain port exchange ``drain_valid`` and ``drain_ready`` directly. A pulse
shorter than a cycle, falling just ahead of an edge, can be resolved a cycle
apart by the two synchronizers, or into a single cycle of reset by the first
plain flop of one of them. The drain port then left reset before the merge's
reset had cleared its drain output, and took a beat of the abandoned drain.
In RTL simulation of the earlier design, with either outcome forced, that
beat left the port at the sixth edge after the pulse, and with the single
cycle the core was in reset for one cycle, against the two cycles that the
interface states.

Fix
---

``ssa_reset_control`` catches ``core_rst_n`` once in ``core_clk``. The cycle
after the first one of a reset is always a reset cycle, so the core reset
lasts two cycles at least with the synchronizer's own edges. The partitions
keep their registered reset, one cycle behind, and the drain port's reset is
the core reset or the merge's, so the port stays in reset until the merge's
reset has cleared its drain output. The reset pulse bench
(``scripts/reset_pulse.sh``) forces both outcomes and passes; on the earlier
RTL both forced runs fail. The reset structure check now fails on a reset
pin caught by two synchronizers of one clock, and reported ``core_rst_n`` on
the earlier RTL.

Build
-----

The three partitions were built side by side at four threads from 18:37 and
were done at 19:09 (``make place-LEVEL timing-LEVEL views-LEVEL``), then the
two tops side by side at twelve threads: ``make place-ssa_top
timing-ssa_top`` took 1,495 s. The partitions' ``signoff run`` at three jobs
ran beside them (``ssa_tile`` 602 s, ``ssa_merge`` 620 s, both SIGNOFF PASS
with rebuilt 5 of 5 against their committed views). The drop's top is run
``ssa_top_drop-route-3``.

Clock pin slew
--------------

The first ``signoff run`` of this build (6 jobs, 1,201 s, commit a5c4539)
gave SIGNOFF FAIL on its clocks check alone, drc aside: seven register clock
pins over the 60 ps that sign-off allows at the typical corner.

.. list-table::
   :header-rows: 1

   * - Pins
     - Slew at TT (sign-off)
     - Slew at SS (change stage)
     - Cause
   * - ``u_strip_feed/order_block[32]``
     - 87.3 ps
     - 91.3 ps
     - its leaf's trim buffer stands at the leaf's driver (232.2, 91.3 um),
       90 um from its one flop, as the tree stage places trim buffers
   * - ``u_strip_feed/read_data[70]`` to ``[76]``, six pins
     - 60.0 to 60.2 ps
     - 63.1 to 63.4 ps
     - the far end of west-band leaf ``clknet_leaf_24_clknet_region_west_regs``,
       whose 32 sinks span 110 um north to south from a BUFx24 at y = 65.6 um

Run ``ssa_top-route-6`` met the limit with the same flow; the new netlist
placed and clustered otherwise. The change stage timed no clock-pin slew, and
its signal slew repair leaves clock nets. It now splits off the register
clock pins over 56 ps at SS behind a clock buffer halfway from the leaf's
driver, ahead of its setup and hold repair (commit fb058c0). Only the change
stage ran again, on the same routed database: its first pass split three
groups (29 pins, two on the west leaf, one at the trim buffer), and its
second found none.

.. figure:: ssa_top-route-7.png

   The top after the change stage (the partitions blank).

.. figure:: ssa_top-route-7-clocks.png

   Its clock nets after the change stage, as the flow draws them.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-6 (release 1cc1684 and 1.0)
     - route-7
   * - Hold buffers: tree stage, global route, first and second change
     - not recorded
     - 2,213, 1,178, 1,593, 5
   * - Global route overflow, router markers after each route
     - 0, 0
     - 0, 0
   * - Routed cells, SLVT share
     - 18,319, 0.5% (94)
     - 18,484, 0.6% (115)
   * - Own timing, both modes: setup SS, hold FF
     - +14.4 ps, +7.8 ps
     - +8.3 ps, +8.0 ps
   * - Clock check at SS: flops, skew; at FF: flops, skew
     - 481.8 to 558.4 ps, 76.6 ps; 321.9 to 395.8 ps, 73.8 ps
     - 485.6 to 549.0 ps, 63.3 ps; 316.7 to 373.4 ps, 56.7 ps
   * - Flat timing: func SS setup, func SS hold, func FF hold
     - +3.9 ps, +18.9 ps, +5.6 ps
     - +2.3 ps, +18.8 ps, +5.6 ps (and shift at both corners)
   * - Floorplan check, west band
     - pass, 47.4%
     - pass, 47.5%
   * - Scan shift, 24 chains of 1,101 cycles; four-state; reset structure
     - pass; pass; pass
     - pass; pass; pass
   * - Reset pulse bench, three runs
     - not run (fails on that RTL)
     - pass
   * - Abstract LEF against the committed LEF
     - the reference
     - identical

The figures after the first change stage were: +8.5 ps of setup, 18,444
cells, west band 47.4%, flat setup +3.9 ps (inside the merge, ``column_lane``
to ``err_slot``). After the repair the worst flat setup path is the port
path from ``dr_ready`` to ``u_drain_port/dr_data[39]``, +2.3 ps in func at
SS, the thinnest margin of this build. The new path, from ``merge_reset``
through the drain port's reset to ``dr_valid``, is the worst path to that
port, with +85.3 ps at SS in func (+84.6 ps before the repair, and +250.7 ps
at FF; a one-off ``report_checks -to dr_valid`` on the database after the
change with its extracted parasitics). The Liberty views and the scan
definition changed with the netlist and were copied to ``views/ssa_top/``
from this build, the Liberty views again after the repair.

Sign-off
--------

``signoff run signoff/ssa_top.toml -j 7 --record`` on this build after the
repair, with the views of commit cb790d8, gave SIGNOFF OPEN: 30 checks
passed, drc open on its rule M4.W.3 'tool:' row alone (976 markers, all on
the memories inside the partitions by ``scripts/nested_macro_markers.py``),
frozen, antenna and record not applicable (record wrote the figures that
commit 0e55bef lands in ``runs/signoff.csv``). Among the passed checks:
slack (setup +8.3 ps at SS, hold +8.0 ps at FF), clocks (clock-pin slew at
most 49.9 ps at TT), electrical (slew at most 308.7 ps at ``u_merge/in_psum[28]``
against 320 ps), ir (1.62% on ``VDD`` and 1.83% on ``VSS`` at activation
bank 3), power (254.41 mW with the partitions), rebuilt 5 of 5, levels,
faults 6 of 6 (among them the two of the reset mend), lvs, gatesim,
coverage (100%) and mutants (26 of 30, 20 of 20; survivors 12, 19, 23 and
25, verification plan, section Mutants).

Release 1.1 (``make signoff`` of commit 5206d78, 2 h 21 min) built this top again
byte for byte (``eco/6_final.odb``), with equal views and the same verdict.

