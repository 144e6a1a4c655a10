Integration
===========

The engine is delivered as a hardened top, ``ssa_top``, that contains four
``ssa_tile`` and one ``ssa_merge``. Chip integration sees only the top. Its
ports and protocols are specified in the interface specification, and its
floorplan, clocking and power in the specification.

Outline and pins
----------------

The outline is about 2:1. The first implementation measures 366.8 x 188.9 um
(run ssa_top-place-2), larger than the plan's first estimate of 324 x 158 um
because both partitions grew from their synthesized netlists. The outline is
frozen at RTL freeze, and both revisions use the same outline and pin
placement. The
engine uses every layer up to M9 (signals to M7, power on M7 to M9), so no
chip wire can cross it.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Interface
     - Ports
     - Side
   * - Load
     - ``ld_valid``, ``ld_ready``, ``ld_tag``, ``ld_data``
     - West edge
   * - Drain
     - ``dr_valid``, ``dr_ready``, ``dr_last``, ``dr_data``
     - East edge
   * - Register port
     - ``cfg_clk``, ``cfg_rst_n``, ``cfg_req``, ``cfg_we``, ``cfg_addr``,
       ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``
     - Southwest corner
   * - Clock and reset
     - ``core_clk``, ``core_rst_n``
     - Southwest corner
   * - Scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - South edge, west half

Clock
-----

``core_clk`` comes from the chip spine and enters at the southwest corner.
The insertion delay from that pin to any flop of the engine is at most 595 ps,
and the skew across the engine's hierarchy is at most 100 ps. The top's
Liberty view gives the latency that the chip's tree must balance. ``cfg_clk``
enters beside it and is asynchronous to ``core_clk``, so the chip needs no
relation between the two.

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
       not yet taken waits and is served after the reset.
   * - ``cfg_rst_n``
     - Lowers ``cfg_ack`` on ``cfg_clk`` edges and abandons the request in
       flight, which is performed once or not at all. The master must lower
       ``cfg_req`` and issue the request again if it still needs it, since
       the engine takes none until it has seen ``cfg_req`` low. Passes,
       loads, drains and registers are not disturbed.

The cycle counts after each assertion and release are given in the interface
specification, section Resets.

Port timing
-----------

Every data port is registered at the engine's pins. Budgets count from the
mean clock arrival at the engine's port registers, not from the ``core_clk``
pin, so the chip must clock the registers that face the load and drain ports
with the engine's insertion delay (the ``max_clock_tree_path`` arc of
``core_clk`` in the top's Liberty view) added to its own.

The mean is that of every register of the engine, as flat timing across the
hierarchy takes it. Sign-off of the top takes it over the top's own registers
only, the partitions being blocks there, and so reads the ports against a
reference register 7.7 ps later at the fast corner (run ssa_top-route-3); the
top's change stage keeps 28 ps of hold on the input ports, so that the ports
meet both readings.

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

The engine's constraints take the setup uncertainty of 30 ps from its own
part and assume a ``BUFx4_ASAP7_75t_R`` driver and a load of 10 fF at every
port.

On the register port the master raises ``cfg_req`` with ``cfg_we``,
``cfg_addr`` and ``cfg_wdata`` stable and holds them until it sees
``cfg_ack`` high. ``cfg_req`` passes through a synchronizer into
``core_clk``, and the other inputs are read in the core domain only after it.
``cfg_ack`` and ``cfg_rdata`` come from ``cfg_clk`` registers. An access
takes about five ``cfg_clk`` cycles.

Scan
----

The engine has 24 chains, from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to
15 are in the tiles (four each, tile 0 first), 16 to 19 in the merge, 20 to
22 in the top's ``core_clk`` domain and 23 in its ``cfg_clk`` domain. In shift
mode both clocks run at 10 ns with ``scan_en`` high, and ``core_rst_n`` and
``cfg_rst_n`` must be held high. The order and length of every chain are in
the scan definition handed over with each level.

Power
-----

The partitions' grids end on M6, and the top carries power on M7 to M9. The
chip connects at M9. The static IR drop of the engine is at most 3% per rail,
from its M9 source points to the cells. It is shared as 1.0% inside each
partition and 2.0% in the top, and the chip's own drop above the source points
is outside that figure. The top's drop is computed with source points on an
assumed bump pitch of 50 um per rail, which chip integration must confirm.
Each SRAM macro is assumed to draw 4 mW (96 mW for the 24 macros).

Views
-----

``make views`` gathers the views of each routed level (``ssa_tile``,
``ssa_merge``, ``ssa_top``) into ``build/views/LEVEL/``, named after the level
(``LEVEL.gds``, ``LEVEL.lef``, ``LEVEL_slow.lib``, ``LEVEL_typical.lib``,
``LEVEL_fast.lib``, ``LEVEL.v``, ``LEVEL.spef``, ``LEVEL_func.sdc``,
``LEVEL_shift.sdc``, ``LEVEL.scan``), with a ``MANIFEST`` that names the
commit and the SHA-1 of each file (``scripts/views.sh``). ``make signoff``
writes each level's views after its layout and before its ``signoff run``.
The partitions' LEF and Liberty views are the ones the top is built on; the
top's are written from its database after the change, with the partitions'
own view of each corner inside it.

The LEF, Liberty views and scan definition of every level are committed under
``views/LEVEL/`` (generated files; ``views/README.md`` names the run they come
from), and each level's sign-off configuration names them under
``[[rebuilt]]``, so that ``signoff run`` checks that a new build gives the same
LEF and scan definition and Liberty figures within 1%. The final RTL drop is
built into the same outlines and pins and gets the same views; its sign-off
configuration, not yet written, is to name the base's committed LEF under
``[[rebuilt]]``, so that the two abstracts are compared pin for pin.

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
       from the level's SDC without ``set_driving_cell``; the figures carry
       no derate, so a level that times a partition on its view reads the
       pins' setup and hold without the 5% OCV, which flat timing across the
       hierarchy adds back. The hand-over copies list each pin's timing
       groups sorted by related pin and timing type
       (``scripts/liberty_order.py``), since the model writer's order for a
       pin timed against two clocks (the top's ``cfg_rst_n``) changes from
       run to run; the timing groups are the same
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

The macros have typical timing views only, so timing that rests on them is
an estimate. Sign-off records go with each set of views.

Open until sign-off
-------------------

The README's status section and ``signoff/pending`` list what is signed off
and what is open. Of the items once open here:

* Every view is built by the Makefile from the repository (``make views``);
  the partitions' views come from their routed databases, the top's from its
  database after the change.
* The outlines and the partitions' pin placement are frozen (README, RTL
  freeze), with ROWS = 8.
* Insertion delay and skew are measured across the hierarchy by
  ``scripts/clock_hierarchy.tcl`` on flat timing of the routed levels.
* The top's IR drop still rests on the assumed bump pitch of 50 um, which
  chip integration must confirm.
* The final RTL drop waits on the approval of its quantization flow, and
  both revisions are delivered.
