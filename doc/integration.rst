Integration
===========

The engine is delivered as a hardened top, ``ssa_top``, that contains four
``ssa_tile`` and one ``ssa_merge``. Chip integration sees only the top. Its
ports and protocols are specified in the interface specification, and its
floorplan, clocking and power in the specification.

The engine comes in two revisions with the same outline, pins and pin
placement. The base (revision 1) reads every activation as INT8. The final
RTL drop (revision 2) adds UINT8 activations with a per-layer zero point and a
9 x 8 multiply in every PE. Unless a section names a revision, what it says
holds for both. Figures of the base are measured on the runs named beside
them, those of the drop on its runs ssa_tile_drop-route-1, built again by
the release run of commit 8738fb2 and by the build of commit 5c13e9a, and
ssa_top_drop-route-3, the top rebuilt in that build with the single core
reset synchronizer.

Outline and pins
----------------

The outline is about 2:1. The first implementation measures 366.8 x 188.9 um
(run ssa_top-place-2), larger than the plan's first estimate of 324 x 158 um
because both partitions grew from their synthesized netlists. The outline is
frozen at RTL freeze, and both revisions use the same outline and pin
placement. The engine uses every layer up to M9 (signals to M7, power on M7
to M9), so no chip wire can cross it.

Signal pins sit on the die edge, on the routing tracks of their layer, spread
evenly over the stretch of the edge that their interface takes
(``flow/ssa_top/pins.tcl``). Positions below are the pin centres in the
committed LEF, with x from the west edge and y from the south edge.

.. list-table::
   :header-rows: 1
   :widths: 18 40 12 10 20

   * - Interface
     - Ports
     - Edge
     - Layer
     - Position
   * - Load
     - ``ld_valid``, ``ld_ready``, ``ld_tag[11:0]``, ``ld_data[127:0]``
       (142 pins, in that order from the south)
     - West
     - M4
     - y = 19.45 to 169.45 um
   * - Drain
     - ``dr_valid``, ``dr_ready``, ``dr_last``, ``dr_data[127:0]``
       (131 pins, in that order from the south)
     - East
     - M4
     - y = 15.71 to 173.20 um
   * - Clock, resets and register port
     - ``core_clk``, ``core_rst_n``, ``cfg_clk``, ``cfg_rst_n``,
       ``cfg_req``, ``cfg_we``, ``cfg_addr[11:0]``, ``cfg_wdata[31:0]``,
       ``cfg_ack``, ``cfg_rdata[31:0]`` (83 pins, in that order from the
       west)
     - South, southwest corner
     - M5
     - x = 3.85 (``core_clk``) to 29.20 um
   * - Scan
     - ``scan_en``, ``scan_in[23:0]``, ``scan_out[23:0]`` (49 pins, in that
       order from the west)
     - South, west half
     - M5
     - x = 33.28 to 58.43 um

Clock
-----

``core_clk`` comes from the chip spine and enters at the southwest corner.
The insertion delay from that pin to any flop of the engine is at most 595 ps,
and the skew across the engine's hierarchy is at most 100 ps. Both are the
engine's own. The chip delivers ``core_clk`` to the pin and does not balance
anything inside the engine. ``cfg_clk`` enters beside it and is asynchronous
to ``core_clk``, so the chip needs no relation between the two.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``core_clk`` pin to the engine's registers
     - Base
     - Drop
   * - Insertion at SS, flat timing with the constraints' derates
     - 485.6 to 549.0 ps
     - 498.4 to 552.0 ps
   * - Skew at SS
     - 63.3 ps
     - 53.5 ps
   * - Insertion at FF
     - 316.7 to 373.4 ps
     - 334.0 to 376.8 ps
   * - Skew at FF
     - 56.7 ps
     - 42.8 ps
   * - Mean arrival over the ``core_clk`` flops, SS and FF
     - 525.7 ps and 346.1 ps over 16,814 flops
     - 523.4 ps and 348.9 ps over 17,178 flops
   * - ``max_clock_tree_path`` and ``min_clock_tree_path`` of ``core_clk``
       in the top's Liberty views, rising edge, SS and FF
     - 504.8 and 426.1 ps, 348.0 and 282.9 ps
     - 504.8 and 422.9 ps, 350.3 and 290.7 ps

The insertion and skew figures are those of the clock check across the
hierarchy (``scripts/clock_hierarchy.tcl``) on runs ssa_top-route-7 and
ssa_top_drop-route-3. The mean arrival is that check's mean over the flops,
which the late arrivals that flat timing wrote give as well. The Liberty arcs
carry no derate and read lower than the flat figures, by more than the 5%
derate accounts for. The cause has not been traced. The port budgets below
count from the flat reading.

Port timing
-----------

Every data port is registered at the engine's pins. Budgets count from the
mean clock arrival at the engine's registers, not from the ``core_clk`` pin.
The chip must therefore clock the registers that face the load and drain
ports with the engine's mean insertion delay (the table above) added to its
own tree's delay to the pin, so that its launch and capture edges line up
with the engine's.

The mean is that of every register of the engine, as flat timing across the
hierarchy takes it. The constraints place the reference at the register
nearest that mean (``at_mean_arrival``). Sign-off of the top takes the mean
over the top's own registers only, the partitions being blocks there, and so
reads the ports against a reference register 7.7 ps later at the fast corner
(run ssa_top-route-3). The top's change stage keeps 28 ps of hold on the
input ports, so that the ports meet both readings.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Ports
     - Clock
     - Input and output delay
     - Left inside the engine
   * - ``ld_*``
     - ``core_clk``, 0.943 ns
     - 425 ps
     - 518 ps
   * - ``dr_*``
     - ``core_clk``, 0.943 ns
     - 380 ps
     - 563 ps
   * - ``cfg_*``
     - ``cfg_clk``, 8 ns
     - 4 ns
     - 4 ns

The engine's constraints take the setup uncertainty of 30 ps and the hold
uncertainty of 8 ps, and assume a ``BUFx4_ASAP7_75t_R`` driver and a load of
10 fF at every port. The Liberty views give each pin a ``max_transition`` of
320 ps.

Register port
-------------

On the register port the master raises ``cfg_req`` with ``cfg_we``,
``cfg_addr`` and ``cfg_wdata`` stable and holds them until it sees
``cfg_ack`` high. ``cfg_req`` passes through a synchronizer into
``core_clk``, and the other inputs are read in the core domain only after it.
``cfg_ack`` and ``cfg_rdata`` come from ``cfg_clk`` registers. ``cfg_ack``
rises about five ``cfg_clk`` cycles after ``cfg_req`` rises and falls about
five after it falls. The register map is in the interface specification,
section Registers.

Resets
------

Either reset may be asserted while the other domain runs, and the two need
no order. Both are asynchronous and active low, and each is released on its
own clock inside the engine.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset alone
     - Effect
   * - ``core_rst_n``
     - Ends any pass or drain, clears commits, pending commands and
       registers, and loses results not yet drained. ``ld_ready`` and
       ``dr_valid`` fall on ``core_clk`` edges two cycles after the pin and
       stay low through the reset. After release the merge
       clears the accumulators before a pass can start. A register request
       not yet taken waits and is served after the reset. In the drop,
       ``ZERO_POINT`` and ``ACT_MODE`` return to zero (INT8), and software
       writes them again before a UINT8 layer.
   * - ``cfg_rst_n``
     - Lowers ``cfg_ack`` on ``cfg_clk`` edges and abandons the request in
       flight, which is performed once or not at all. The master must lower
       ``cfg_req`` and issue the request again if it still needs it, since
       the engine takes none until it has seen ``cfg_req`` low. Passes,
       loads, drains and registers, the drop's ``ZERO_POINT`` and
       ``ACT_MODE`` included, are not disturbed.

The cycle counts after each assertion and release are given in the interface
specification, section Resets.

Scan
----

The engine has 24 chains, from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to
15 are in the tiles (four each, tile 0 first), 16 to 19 in the merge, 20 to
22 in the top's ``core_clk`` domain and 23 in its ``cfg_clk`` domain. In shift
mode both clocks run at 10 ns (100 MHz) with ``scan_en`` high, and
``core_rst_n`` and ``cfg_rst_n`` must be held high. The order of every chain
is in the scan definition handed over with each level.

.. list-table::
   :header-rows: 1
   :widths: 20 16 32 32

   * - Chains
     - Clock
     - Length in the base, in cycles
     - Length in the drop
   * - 0 to 15 (tiles)
     - ``core_clk``
     - 638, and 639 for chains 3, 7, 11 and 15, which invert
     - 659, and 660 for chains 3, 7, 11 and 15
   * - 16 to 19 (merge)
     - ``core_clk``
     - 920
     - 920 (the base's merge)
   * - 20
     - ``core_clk``
     - 972
     - 982
   * - 21 and 22
     - ``core_clk``
     - 973, both invert
     - 982 each
   * - 23
     - ``cfg_clk``
     - 38
     - 38

The scan shift simulation of the base passed through every chain with
1,101 shift cycles each (runs ssa_top-route-6 and ssa_top-route-7). The
drop has 2,637 flops in each tile against the base's 2,553
(its tile register among them), and new registers in the top, so its
chain lengths come from its own scan definition. Its scan shift passed
through all 24 chains with 1,110 shift cycles each (runs
ssa_top_drop-route-1, ssa_top_drop-route-2 and ssa_top_drop-route-3).

Power
-----

The chip connects at M9. The engine's supply pins are its M9 straps, 2 um
wide and running north to south from y = 2.15 um to 186.85 um. ``VSS`` has
61 straps and ``VDD`` 60, each rail one every 6 um, with the two rails 3 um
apart (``VSS`` from x = 3.05 um, ``VDD`` from x = 6.05 um, left edges). The
partitions' grids end on M6, and the top carries power on M7 to M9.

The static IR drop of the engine is at most 3% per rail, from its M9 source
points to the cells. It is shared as 1.0% inside each partition, measured
from the partition's M6 supply pins, and 2.0% in the top, and the chip's own
drop above the source points is outside that figure. The top's drop is
computed with source points on an assumed bump pitch of 50 um per rail,
with the ``VSS`` bumps half a pitch from the ``VDD`` bumps, which chip
integration must confirm. The analysis assumes that each SRAM macro draws
4 mW (96 mW for the 24 macros).

.. list-table::
   :header-rows: 1
   :widths: 34 16 20 30

   * - Static IR drop
     - Share
     - Base
     - Drop
   * - ``ssa_tile``
     - 1.0%
     - 0.62% (ssa_tile-route-3)
     - 0.58% and 0.67% on ``VDD`` and ``VSS`` (signoff run of
       ``ssa_tile_drop`` on run ssa_tile_drop-route-1)
   * - ``ssa_merge``
     - 1.0%
     - 0.74% (ssa_merge-route-4)
     - the base's merge
   * - ``ssa_top``, ``VDD`` and ``VSS``
     - 2.0%
     - 1.62% and 1.83% (ssa_top-route-7)
     - 1.62% and 1.83% (ssa_top_drop-route-3)

The power of the engine on the testbench's workload at the typical corner
is 254.41 mW with the partitions in the base (ssa_top-route-7) and 254.53 mW
in the drop (ssa_top_drop-route-3), from the tops' sign-off runs.

Revisions
---------

The two revisions share outline, pins and pin placement, so the chip is
floorplanned and routed once and takes one revision's GDS, netlist and timing
views (Liberty, SPEF, SDC) at tapeout. Revision 2's LEF is the base's LEF,
which its sign-off checks pin for pin. Software can tell the revisions apart
by the ``ID`` register (0x000), whose bits 15:8 read 1 in the base and 2 in
the drop.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Base (revision 1)
     - Drop (revision 2)
   * - Activations
     - INT8
     - INT8 with ``ACT_MODE`` = 0, bit for bit as the base. UINT8 less
       ``ZERO_POINT`` with ``ACT_MODE`` = 1
   * - PE multiply
     - 8 x 8
     - 9 x 8
   * - ``ZERO_POINT`` (0x020), ``ACT_MODE`` (0x024)
     - Read zero, ignore writes
     - Live, zero after a core reset, taken by the next ``START`` written
       after a write
   * - ``ID`` bits 15:8
     - 1
     - 2
   * - GDS, netlist, Liberty, SPEF and scan definition of ``ssa_tile`` and
       ``ssa_top``
     - Built from the base's RTL
     - Built from the drop's RTL into the base's outlines and pins
   * - Views of ``ssa_merge``
     - The base's build
     - The base's build, unchanged
   * - LEF of every level
     - ``views/LEVEL/``
     - The base's, checked pin for pin

Latency, the load and drain formats, the clocks and the number of scan chains
are the same in both revisions. The arithmetic of the drop is given in the
specification, section Final RTL drop.

Estimates
---------

The memory macros (``fakeram7_256x32``, ``fakeram7_64x28`` and
``fakeregfile_128x64``) have typical timing views only, which the constraints
derate by 10% at the slow and fast corners. Every timing figure of a path
that starts or ends at a macro is therefore an estimate, and so are the
partitions' and the top's Liberty arcs that pass through one. The IR drop
rests on the assumed 4 mW per macro, fed at one point near each macro's
centre, and the memories' share of the power (20.9 mW per tile and 79.1 mW in
the merge, runs ssa_tile-route-3 and ssa_merge-route-4) on the macros'
abstract models, so both are estimates. LVS traces the metal to the cells'
pins, because the kit has no LVS deck.

Views
-----

``make views`` gathers the views of each routed level (``ssa_tile``,
``ssa_merge``, ``ssa_top``) into ``build/views/LEVEL/``, named after the level
(``LEVEL.gds``, ``LEVEL.lef``, ``LEVEL_slow.lib``, ``LEVEL_typical.lib``,
``LEVEL_fast.lib``, ``LEVEL.v``, ``LEVEL.spef``, ``LEVEL_func.sdc``,
``LEVEL_shift.sdc``, ``LEVEL.scan``), with a ``MANIFEST`` that names the
commit and the SHA-1 of each file (``scripts/views.sh``). ``make signoff``
writes each level's views after its layout and before its ``signoff run``.
The partitions' LEF and Liberty views are the ones the top is built on. The
top's are written from its database after the change, with the partitions'
own view of each corner inside it. For the drop, ``make drop-views-LEVEL``
writes the same files into ``build/drop/views/LEVEL/``.

The LEF, Liberty views and scan definition of every level of the base are
committed under ``views/LEVEL/``, and the drop's Liberty views and scan
definitions of ``ssa_tile`` and ``ssa_top`` under ``views/drop/LEVEL/`` once
the drop is built (generated files, whose ``README.md`` names the run they
come from). The drop has no LEF of its own in ``views/``, since its LEF must
equal the base's, and the merge's views serve both revisions. Each level's
sign-off configuration names the committed views under ``[[rebuilt]]``, so
that ``signoff run`` checks that a new build gives the same LEF and scan
definition and Liberty figures within 1%. The drop's configurations compare
its LEF with the base's committed LEF, so the two abstracts are compared pin
for pin.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - Layout of the level
   * - LEF
     - Abstract with pins, obstructions and supply pins
   * - Liberty
     - Timing model at the slow corner (SS, 0.63 V, 100 C), the typical
       corner and the fast corner (FF, 0.77 V, 0 C), each written in an
       OpenROAD session of its own. Every input pin, and by default every
       output, carries the kit's max_transition of 320 ps, so that the level
       above repairs and checks the slew at the partition's pins. Written
       from the level's SDC without ``set_driving_cell``. The figures carry
       no derate, so a level that times a partition on its view reads the
       pins' setup and hold without the 5% OCV, which flat timing across the
       hierarchy adds back. The hand-over copies list each pin's timing
       groups sorted by related pin and timing type
       (``scripts/liberty_order.py``), since the model writer's order for a
       pin timed against two clocks (the top's ``cfg_rst_n``) changes from
       run to run. The timing groups are the same
   * - Netlist
     - Verilog after scan stitching and routing
   * - SPEF
     - Extracted parasitics of the routed level
   * - SDC
     - Constraints of the functional and the shift mode
   * - Scan definition
     - Each chain from its ``scan_in`` to its ``scan_out`` port: clock,
       length in cycles, whether it inverts, and its elements in shift order
       (scan flops, lockup latches, inverters, and at the top the partitions'
       chains by instance, level and chain), traced on the routed netlist by
       ``tb/scan/scan_chains.tcl``

Sign-off records go with each set of views.

Open until sign-off
-------------------

The README's status section and ``signoff/pending`` list what is signed off
and what is open. For chip integration:

* Every view is built by the Makefile from the repository (``make views``,
  and ``make drop-views-LEVEL`` for the drop). The partitions' views come
  from their routed databases, the top's from its database after the change.
* The outlines and the partitions' pin placement are frozen (README, RTL
  freeze), with ROWS = 8, and the drop is held to them by its sign-off
  configurations.
* Insertion delay and skew are measured across the hierarchy by
  ``scripts/clock_hierarchy.tcl`` on flat timing of the routed levels. Why
  the Liberty views' clock tree arcs read lower has not been traced.
* The top's sign-off is open on the drc 'tool:' row of rule M4.W.3, whose
  markers all lie on the memories inside the partitions.
* The top's IR drop rests on the assumed bump pitch of 50 um, which chip
  integration must confirm, and on the assumed 4 mW per macro.
* Both revisions are delivered. The tops' figures above come from their
  rebuild with the single core reset synchronizer (ssa_top-route-7,
  ssa_top_drop-route-3), the partitions' from builds that the build of
  commit 5c13e9a repeated. No whole ``make signoff`` run has built them.
