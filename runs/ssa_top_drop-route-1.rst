ssa_top_drop-route-1
====================

The final RTL drop's top, the first one routed to the end, built by ``make
drop-place-ssa_top drop-timing-ssa_top`` with the base's scripts and twelve
threads, on the drop tile of run ``ssa_tile_drop-route-1`` (its build after
the assertion guard) and the base's merge, in the base's die, core, macro
places and pins. The partitions were built by the ``make signoff`` run of
commit 21fc8bc, stopped after their layouts; the two tops were then built
side by side from commit 659f2e8, whose change stage routes again in a new
session after a DRT-1231 stop (``flow/scripts/top_eco_access.tcl``). The
base's top was rebuilt in the same way, beside it, as the reference for the
drop's ``[frozen]`` check. A first attempt at the drop's top, on the tile's
first build, had stopped in its change stage with DRT-1231 on
``u_load_unpack/g_tile[3].data[107]$_DFF_P_/SI``; this build met no such stop.

Layout
------

.. figure:: ssa_top_drop-route-1.png

   The drop's top after the change stage (the partitions blank).

.. figure:: ssa_top_drop-route-1-clocks.png

   Its clock nets after the change stage, as the flow draws them: the
   ``core_clk`` pin at the southwest corner, the merge on the east side.

.. list-table::
   :header-rows: 1

   * - Figure
     - base, rebuilt here (flow of 659f2e8)
     - drop, ssa_top_drop-route-1
   * - Synthesized cells (with the nine macros)
     - 10,503
     - 10,782
   * - Placed cells, flops, setup and hold at placement
     - 11,612, 2,964, +84.8 ps, −9.9 ps
     - 11,797, 2,992, +100.2 ps, −11.0 ps
   * - Hold buffers: tree stage, global route, first and second change
     - 1,082, 255, 1,459, 91
     - 1,484, 1,904, 358, 39
   * - Global route overflow, router markers after each route
     - 0, 0
     - 0, 0
   * - Routed cells, SLVT share
     - 18,319, 0.5% (94)
     - 18,970, 0.5% (99)
   * - Setup SS, hold FF, both modes (the flow's own timing)
     - +14.4 ps, +7.8 ps
     - +14.3 ps, +8.0 ps
   * - West band utilization (floorplan check)
     - 47.4% (ssa_top-route-6)
     - 47.3%
   * - The change stage's estimate of the clock sinks before and after
     - 466.1 to 631.7 ps, then 481.8 to 565.4 ps
     - 459.0 to 703.6 ps, then 471.0 to 647.8 ps

The base's top came out with the figures of ``ssa_top-route-6`` and of the
release of commit 1cc1684 (setup +14.4 ps, hold +7.8 ps, 18,319 cells, 94
SLVT cells, clock sinks 481.8 to 565.4 ps), so moving the steps after the
change's route into ``top_eco_finish.tcl`` changed nothing that these
figures show. Its databases were not compared byte for byte with an earlier
build, since the earlier builds were on another machine.

Checks on the drop's hierarchy
------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Abstract LEF against the base's committed LEF
     - identical byte for byte
   * - Scan shift (``scripts/scan_shift.sh`` in the drop's tree)
     - pass: 24 chains (16 tile chains of 659 and 660 flops, 4 merge chains
       of 920, top chains of 982 and 38), 1,110 cycles each
   * - Floorplan check
     - pass, all 91 items (west band 47.3%, channels 11.962 and 11.976 um)
   * - SLVT share
     - pass, 0.5%
   * - Four-state run
     - pass (400 core and 46 cfg edges after the releases)
   * - Reset structure check
     - failed first: the drop's tree's ``design.json`` did not list
       ``rtl/tile/ssa_row_input.sv``, so the check's elaboration stopped;
       the RTL patch now lists it (commit a08f2a3), and the check then
       passed on the drop's tree (8 asynchronously cleared flop bits, 0
       faults)
   * - Flat timing, four sessions
     - **FAIL** in func at SS: setup −25.9 ps (TNS −454.9 ps) from
       ``dr_ready`` to the drain port's ``dr_data`` registers. Func at FF
       (hold +2.8 ps), shift at SS and FF pass
   * - Clock check across the hierarchy
     - **FAIL**: at SS the merge's flops are clocked at 613.7 to 642.9 ps
       and its memories up to 623.6 ps (limit 595 ps); skew 160.8 ps at SS
       and at FF (limit 100 ps). Tiles 511.9 to 549.0 ps, top flops 482.1 to
       550.6 ps at SS

The clock check's miss is the tree's topology at the merge. The tree stage
hung the merge's partition buffer ``clkbuf_partition_1`` from the root
buffer ``clkbuf_0_core_clk`` (the flow's line "u_merge fed from
clknet_0_core_clk (262 ps)"), where the base's tree hangs it from the
register tree (``clkbuf_1_1_1_core_clk_regs``, 307 ps). The routed wires
make that branch far slower than the tree stage estimated: at SS the root
buffer takes 102.6 ps with its wire and the partition buffer 105.8 ps, so
the partition buffer's output switches at about 388 ps, against 313 ps in
the base, and a merge flop's clock (``u_merge/err_slot``) comes 76 ps later
than in the base. The buffer comes from the
feed of ``flow/scripts/top_clock_balance.tcl``, which takes the tree net
whose arrival, plus 0.6 ps a micron of wire to the block's pin, comes
closest below the block's target; in the drop the root net, at 262 ps at its
driver, scored best, and its long wire and the load that it adds to the
root buffer were slower once routed than that estimate. The change stage
balances by removing and adding delay buffers above the sinks; it can make no branch
faster, so its estimate stayed at 647.8 ps. The flat timing miss follows in
part: the port budgets count from the mean arrival over all flops, which
the late merge moves from 537.7 ps (base) to 548.8 ps, and the drop's repair
left two hold buffers (63 ps) at the ``dr_data[121]`` register's input, on
the path from ``dr_ready``, which the base's path does not have (+63.9 ps on
the base). The top's own sign-off times the same port from the top's own
mean arrival, where the path meets setup.

Where the buffers stand (read from both final databases): the drop's
``clkbuf_0_core_clk``, the root of the pin's own tree, which serves the
drain band, stands at the east edge (361.0, 94.0 um), fed straight from the
pin's long wire (four repair buffers from the southwest corner); the merge's
``clkbuf_partition_1`` stands at its west edge (268.7, 94.8 um), so its
input wire runs about 92 um back west. In the base the same root stands at
(361.3, 94.5 um) but behind a delay chain (``clknet_delay_6_43649``), and the
merge hangs from the register tree, whose buffers stand near the quad. The
feed's candidates could be held to the register tree for a partition, or
its wire estimate raised for the pin's tree; neither was tried.

Not done in this run: a tree stage that keeps the merge on the register tree
(as the base's tree does) or a balance that speeds up a late branch, and the
flat checks on such a build. Both misses stand in ``signoff/pending`` as the
project's own rows ``drop-flat-timing`` and ``drop-clock-skew``.

Sign-off
--------

``signoff run signoff/ssa_top_drop.toml --record -j 12`` on this build, with
the drop's views committed under ``views/drop/ssa_top/`` first (commit
8cd1def), ran for 52 minutes and ended:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 2731 s
           fail rule/M4.W.3: 976 of 'M4 vertical width may not be an even integer
           multiple of its minimum width' ... [open: tool: ...]
   ERROR faults       2 of 4 items passed, 404 s
           error merge_parasitics_lost: the command fails without the fault
           error tile3_clock_late: the command fails without the fault
   SIGNOFF FAIL ssa_top_drop (not signed off): 30 passed; failed: faults;
   open: drc; not applicable: antenna, record

Among the 30 that passed: lock, rebuilt (5 of 5, the LEF against the base's
committed LEF, the Liberty views and scan definition against those of
8cd1def), frozen (pins, pin order and outline against the base's routed
top), levels (the drop tile's and the drop merge's SIGNOFF PASS), slack
(setup +14.3 ps at SS, on ``dr_ready`` to ``dr_data[121]``, hold +8.0 ps at
FF), electrical (slew at most 287.8 ps), ir (1.62% on ``VDD`` and 1.84% on
``VSS``, at activation bank 3), power (255 mW with the partitions), lvs,
gatesim, bench, coverage (100% of 880 lines and 343 branches) and mutants
(27 of 30, 20 of 20 control). The record check wrote the drop top's 18
figures into ``runs/signoff.csv``. ``scripts/nested_macro_markers.py`` on the
run's drc markers and the drop's databases: all 976 on the 20 memories inside
the partitions, 0 elsewhere, as at the base's top.

The two fault items failed because their commands, the drop's flat timing
and the clock check, fail on the drop without any fault, so the run cannot
show that they catch the planted fault; they are listed in
``signoff/pending`` beside the two failing checks, and the next run of the
same build gives SIGNOFF OPEN at best. The mutants' three survivors (a merge
bank's read enable stuck at 1, the tile output's ``out_last`` stuck at 1 and
an inverted memory clock) are kinds that the base's top run also leaves; no
better test for them was written in this run.
