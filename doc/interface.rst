Interface
=========

The engine is seen through four interfaces: the load port on the west edge,
the drain port on the east edge, the register port and the clock and reset
pins at the southwest corner, and the scan pins. Everything except the
register port's handshake runs on ``core_clk``. All ports are sampled and
driven on the rising edge of their clock.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Core clock, 1.06 GHz (0.943 ns).
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, asynchronous, active low. It acts on ``core_clk``
       edges, as given in `Resets`_.
   * - ``ld_valid``
     - in
     - 1
     - A load beat is on ``ld_tag`` and ``ld_data``. The source may lower
       it before the beat is taken.
   * - ``ld_ready``
     - out
     - 1
     - The engine takes the beat in a cycle in which ``ld_valid`` and
       ``ld_ready`` are both high. Driven from a register.
   * - ``ld_tag``
     - in
     - 12
     - Beat kind, tile, address and commit flag (see `Load beats`_).
   * - ``ld_data``
     - in
     - 128
     - Beat payload.
   * - ``dr_valid``
     - out
     - 1
     - A result beat is on ``dr_data``. Driven from a register.
   * - ``dr_ready``
     - in
     - 1
     - The receiver takes the beat in a cycle in which ``dr_valid`` and
       ``dr_ready`` are both high.
   * - ``dr_last``
     - out
     - 1
     - The beat is the 512th and last of a drain.
   * - ``dr_data``
     - out
     - 128
     - Four INT32 results (see `Drain`_).
   * - ``cfg_clk``
     - in
     - 1
     - Register port clock, 125 MHz, asynchronous to ``core_clk``.
   * - ``cfg_rst_n``
     - in
     - 1
     - Register port reset, asynchronous, active low, released on
       ``cfg_clk``. It acts as given in `Resets`_.
   * - ``cfg_req``
     - in
     - 1
     - Request of the four-phase handshake.
   * - ``cfg_we``
     - in
     - 1
     - 1 for a write, 0 for a read.
   * - ``cfg_addr``
     - in
     - 12
     - Byte address of a 32-bit register. Bits 1 and 0 are ignored.
   * - ``cfg_wdata``
     - in
     - 32
     - Write data.
   * - ``cfg_ack``
     - out
     - 1
     - Acknowledge of the handshake, driven from a ``cfg_clk`` register.
   * - ``cfg_rdata``
     - out
     - 32
     - Read data, valid while ``cfg_ack`` is high after a read.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. 0 in functional mode.
   * - ``scan_in``
     - in
     - 24
     - Scan chain inputs. Chains 0 to 15 are in the tiles (four each, tile
       0 first), 16 to 19 in the merge and 20 to 23 in the top.
   * - ``scan_out``
     - out
     - 24
     - Scan chain outputs, numbered as ``scan_in``.

Operation
---------

A pass computes the contribution of 16·ROWS inputs (128 with ROWS = 8) to the
32 x 64 INT32 result Y of one layer step. Before a pass, every tile receives
over the load port its activations, and one weight buffer with its column map
half, its segment table and its pass block count. A write of ``START`` to the
``COMMAND`` register then starts the pass. The pass adds its products onto
the results already held in the accumulators, which are zero after a drain or
after the clear sweep that follows every core reset. A layer with more inputs
than one pass covers runs as several passes, followed by one drain.

A pass begins when all of the following hold: a start is pending, no pass,
drain or sweep is running, every tile's activation bank is committed, and
every tile's next buffer is committed. The start may therefore be written
before the loads that it waits for. During a pass the four tiles run in
lock-step, one block step of 32 cycles after another, one sample a cycle.
At every step each tile takes its next block, or an idle block once it is
past its pass block count. While any tile waits for its second buffer, every
tile takes an idle step. The pass
ends when every tile is past its count, and the merge has written the
contribution of the last step.

A pass is started 32 cycles before its first step so that the first block's
weights are in the shadow registers. With N blocks in the fullest tile and no
idle step, a pass takes 32·(N + 1) + 25 cycles, as ``PASS_CYCLES`` counts
it. The 25 cycles cover the pipeline of 20 cycles from a bank read to its
accumulator write, and the cycles that begin the pass and report its end. A
pass in which every tile's count is 0 takes one idle step, 89 cycles. Within
a pass every tile retires one block every 32 cycles, which is 16·ROWS
multiply-accumulates a cycle on kept columns.

A write of ``DRAIN`` to ``COMMAND`` reads all 2,048 results out of the drain
port and writes zero behind each one. The drain ends when its last beat has
been taken. Passes and drains run one at a time and in the order in which
their commands were written. A drain waits for a running pass to end, and a
start waits for a running drain to end. When a start and a drain are both
pending, the one written first runs first, even if that start still waits for
its inputs.

A drain therefore delivers the sum of the passes whose ``START`` was written
after the previous ``DRAIN`` (or after the last core reset) and before its
own. To drain every pass alone, ``DRAIN`` is written after the pass's
``START`` and before the next ``START``, usually while the pass runs, and the
next ``START`` can follow at once. A ``START`` written before the ``DRAIN`` of
the running pass adds the next pass onto the results of the running one.

In the base every activation is INT8. In the final RTL drop (revision 2 in
``ID``) ``ACT_MODE`` selects INT8 or UINT8 activations, and in UINT8 mode
``ZERO_POINT`` is subtracted from every activation, as the specification
gives in section Final RTL drop. The two registers form the activation
setting, which is captured in the cycle in which a ``START`` is accepted and
queued. The pass of that ``START`` uses it for every sample, whatever is
written to the registers later, so a layer's setting is written before the
``START`` of its first pass. A ``START`` dropped as command overrun captures
nothing.

Load beats
----------

A beat carries data for one tile. Beats for one tile are applied in the order
in which they arrive.

.. list-table:: ``ld_tag``
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 11:10
     - Kind: 0 activation, 1 weight, 2 column map, 3 segment.
   * - 9:8
     - Tile.
   * - 7:1
     - Address within the kind (below).
   * - 0
     - Commit. The beat's target (the tile's activation bank, or the
       addressed buffer with its map half and segment table) is closed to
       writes and handed to the block sequencer once the beat is written.

.. list-table:: Beat kinds
   :header-rows: 1
   :widths: 14 26 60

   * - Kind
     - Address (``ld_tag[7:1]``)
     - Payload
   * - activation
     - bits 5:0: word pair P; bit 6 ignored
     - Bank words 2P (bits 63:0) and 2P+1 (bits 127:64). The bank address
       is {input block[1:0], sample[4:0]}. A word holds the activation bytes
       of one sample for the tile's input block, row r in bits 8r+7:8r.
       They are INT8, or UINT8 in the drop's activation mode 1.
   * - weight
     - bit 6: buffer (0 A, 1 B); bits 5:0: beat Q
     - Buffer words 4Q to 4Q+3, word 4Q+i in bits 32i+31:32i. Word
       8j+r holds row r of packed block j: the INT8 weight of kept column c
       in bits 8c+7:8c.
   * - column map
     - bit 3: buffer (half); bits 2:0: beat Q; bits 6:4 ignored
     - Map entries 32·buffer + 4Q to 4Q+3 in bits 32i+27:32i. An entry
       describes one packed block: kept column c in bits 7c+6:7c as
       {valid, window slot[1:0], output lane[3:0]}. Bits 31:28 of each
       32-bit lane are ignored.
   * - segment
     - bit 0: buffer; bits 6:1 ignored
     - Segment table a(0) to a(4) in bits 7:0, 15:8, 23:16, 31:24 and
       39:32, and the pass block count in bits 46:40. The rest is
       ignored.

Packed block j of a buffer belongs to input block i, where i is the number of
entries among a(1), a(2) and a(3) that are at most j. a(0) is always 0 and is
not stored. a(4) is the number of blocks in the buffer. Input block i of tile
t covers the inputs k = 4·ROWS·t + ROWS·i + r, r = 0 to ROWS-1. The output
column of a kept column is n = 16·slot + lane.

The pass block count (0 to 64) is read from the segment table of the buffer
with which the tile starts the pass, and ignored in the other buffer. It is
read when the pass begins, so a segment beat for the next pass does not change
the count of the running pass, even when it goes into a buffer that the
running pass has already reopened. A tile
takes blocks 0 to a(4)-1 of its first buffer, or fewer if its count is
smaller. If its count exceeds that buffer's a(4), the tile continues with
blocks 0 and up of its other buffer until it has taken count blocks, past
a(4) of the other buffer if the count requires. The packer fills a first
buffer to a(4) = 32 whenever the count exceeds 32.

Each tile has a next-buffer pointer, A after reset. A pass starts each tile
at its next buffer and leaves the pointer at the buffer after the last one
the tile used, so passes of up to 32 blocks alternate between A and B. The
pointer moves when the pass ends. A count of zero uses the first buffer for
its segment table alone, and moves the pointer like any other pass that stays
in one buffer. A committed buffer is reopened for writes once the tile has
read its last block's weights and map entry, and a buffer that a pass does
not use (a count of zero) once the pass has started. A tile's activation bank
is reopened when the pass ends.

A beat whose target is closed waits in its tile's beat register until the
target is reopened, and the next beat for that tile stops the port with every
beat behind it, whatever its tile. Beats are never dropped. A host therefore
sends every beat of a pass, its second buffers included, before any beat of a
later pass. A beat that waits for a pass needs that pass's ``START``, so the
``START`` must not wait on the load port.

Sustained load rate
^^^^^^^^^^^^^^^^^^^

The top holds one beat per tile while it writes the beat into the tile's
memories. A weight or map beat takes four cycles of the tile's 32-bit write
bus, an activation beat two cycles of the bank's write port, and a segment
beat one cycle. Beats sent in the order tile 0, 1, 2, 3, 0, 1 and so on keep
``ld_ready`` high at one beat a cycle, as long as no beat waits for a closed
target. While a pass runs, a map beat can lose one cycle when one of its
writes meets the tile's prefetch, and ``ld_ready`` then falls for one cycle.
In the drop a weight or map beat can also lose the cycle in which a pass's
setting is written to the tiles, once per pass, and ``ld_ready`` can then
fall for that cycle. Beats sent to one tile back to back run at its memory's
rate, and ``ld_ready`` falls in between.

Drain
-----

A drain sends 512 beats in the row-major order of Y. Beat d holds the results
of sample s = d / 16 and output columns n = 4·(d mod 16) to 4·(d mod 16) + 3:
Y[s][n+i] in bits 32i+31:32i. ``dr_last`` is high on beat 511 only. The
receiver can hold ``dr_ready`` low for any time, and ``dr_data`` is held until
the beat is taken. Each result is set to zero once its beat has been read out
of the accumulators, so a pass that begins after the drain starts from zero.

Registers
---------

Registers are 32 bits wide at byte addresses that are multiples of 4.
Unlisted addresses read as zero and ignore writes. Fields not listed read as
zero.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - Bits 31:16 0x5353, bits 15:8 revision (1 for the base, 2 for the
       drop), bits 7:0 ROWS.
   * - 0x004
     - ``COMMAND``
     - WO
     - Bit 0 ``START``: queue a pass. Bit 1 ``DRAIN``: queue a drain.
       Reads as zero.
   * - 0x008
     - ``STATUS``
     - RO
     - Bit 0 pass running, bit 1 start pending, bit 2 drain pending or
       running, bit 3 clear sweep running, bit 4 any ``ERROR`` bit set,
       bits 11:8 activation bank committed (bit 8+t for tile t), bits 19:12
       buffer committed (bit 12+2t+b for buffer b of tile t), bits 23:20
       next buffer of each tile (bit 20+t). A committed bit stays high
       until its bank or buffer is reopened.
   * - 0x00C
     - ``ERROR``
     - RW1C
     - Bit 0 lane conflict, bit 1 slot conflict, bit 2 command overrun.
       Sticky; a write of 1 clears a bit.
   * - 0x010
     - ``COUNT``
     - RO
     - Bits 15:0 passes ended, bits 31:16 drains ended, since the last core
       reset (both wrap).
   * - 0x014
     - ``PASS_CYCLES``
     - RO
     - Bits 15:0 cycles of the last pass, from the cycle it began to the
       cycle it ended. Bits 31:16 its block steps, idle steps included.
       Zero after a core reset. Both fields wrap.
   * - 0x020
     - ``ZERO_POINT``
     - RW
     - Drop only. Bits 7:0 activation zero point (0 to 255), used in
       activation mode 1. Reads back the value last written. Zero after a
       core reset. A write takes effect at the next ``START`` written after
       it. The base reads zero and ignores writes.
   * - 0x024
     - ``ACT_MODE``
     - RW
     - Drop only. Bit 0 activation mode: 0 INT8 as in the base, 1 UINT8
       less ``ZERO_POINT``. Reads back the value last written. Zero after a
       core reset. A write takes effect at the next ``START`` written after
       it. The base reads zero and ignores writes.
   * - 0x03C
     - ``SCRATCH``
     - RW
     - Free for software. Zero after a core reset.

A ``START`` written while a start is already pending, or a ``DRAIN`` written
while a drain is pending or running, is dropped and sets the command overrun
bit. A command performed in the cycle in which the pending start begins or
the running drain ends may be queued or dropped, and ``ERROR`` bit 2 tells
which. A write with both bits set queues the start first.

Register port handshake
^^^^^^^^^^^^^^^^^^^^^^^

The master raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``
stable, and holds them until it sees ``cfg_ack`` high. The engine performs
the access once, raises ``cfg_ack`` (with ``cfg_rdata`` for a read), and
lowers it after ``cfg_req`` falls. The master may raise ``cfg_req`` again in
the first ``cfg_clk`` cycle in which it sees ``cfg_ack`` low. ``cfg_rdata`` is
held from the rise of ``cfg_ack`` until the next read is acknowledged.
``cfg_ack`` rises about five ``cfg_clk`` cycles after ``cfg_req`` rises and
falls about five after it falls.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Column map read against a load write
     - The map is single-ported. The tile reads the next block's entry in
       the cycle in which the sequencer orders the prefetch, and the top
       holds a map write to that tile for that cycle. Both complete. The
       write goes to the other half, so the order is free.
   * - Activation bank read against a write
     - A committed bank is only read. A beat for it waits until the pass
       ends and is then written, so a pass always reads the activations
       that were committed before it began. The bank is reopened when the
       pass ends, so a start written ahead waits until the next
       activations are committed and never runs on those of the pass
       before.
   * - Weight buffer commit against the shadow prefetch
     - A tile whose count exceeds its first buffer's a(4) needs its second
       buffer at the start of the step of the last block in the first one,
       when the prefetch is ordered. If the buffer is committed by that
       cycle, no step is lost. Otherwise every tile takes an idle step
       together, and the decision is taken again at the next step boundary.
       The whole array waits, so block j of every tile still runs in the
       same step and the pack rule between tiles keeps holding.
   * - A load beat for a buffer that the pass uses
     - The beat waits until the buffer is reopened. A buffer committed for
       the next pass stays closed until that pass has used it.
   * - Register access during a pass
     - Reads return the current values. ``COMMAND`` writes queue as stated,
       ``SCRATCH`` and ``ERROR`` writes take effect, and the pass is not
       disturbed.
   * - ``START`` during a drain or the clear sweep
     - The start stays pending and begins once the drain has ended (or the
       sweep ends) and its inputs are committed. A drain ends only when its
       last beat has been taken, so the pass adds nothing onto a result that
       has not been cleared, however long ``dr_ready`` stays low.
   * - ``DRAIN`` during a pass
     - The drain waits until the pass has written its last step.
   * - ``START`` and ``DRAIN`` both pending when a pass ends
     - The one written first runs first. A start written first begins once
       its inputs are committed, and the drain then waits for that pass as
       well, so it delivers the sum of both passes.
   * - Pack-rule breach within a tile
     - Two valid columns of one tile's block name the same lane. The
       higher-numbered column is dropped and the lane conflict bit is set.
   * - Pack-rule breach between tiles
     - In one step, valid columns of different tiles name the same lane
       with different window slots. For that lane the slot of the
       lowest-numbered tile with a valid column stands, the contribution of
       every higher-numbered tile with another slot is dropped, and the slot
       conflict bit is set. The rule within a tile is applied first, and a
       column that it drops takes no part in the rule between tiles.
   * - Core reset alone, in mid-traffic
     - Once the reset reaches the core (see `Resets`_), any pass or drain
       ends, commits and pending commands are cleared, registers return to
       their reset values, and the merge sweeps the accumulators to zero
       (128 cycles) before a start can begin. Results not yet drained are
       lost, and so is a load beat taken at the first or second edge after
       the fall of ``core_rst_n``. A register request that has not been
       taken waits and is served after the reset. An access taken just
       before the reset is acknowledged, and its effect is lost with the
       rest of the core state.
   * - ``cfg_clk`` reset alone, in mid-handshake
     - ``cfg_ack`` falls as given in `Resets`_, even while ``cfg_req`` is
       high, and the request is abandoned. It has been performed once or
       not at all, and is never acknowledged. The master must lower
       ``cfg_req`` and can read the registers to learn whether the access
       was done before it repeats it (``STATUS`` bit 1 after a ``START``,
       for example). After the reset the engine takes no request until it
       has seen ``cfg_req`` low, so a request held high through the reset
       is not performed a second time. The core's passes, drains, loads and
       registers are not disturbed.

The final RTL drop adds the cases below. In the base, writes to
``ZERO_POINT`` and ``ACT_MODE`` are ignored and every pass reads INT8
activations, so none of them arises there.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - ``ZERO_POINT`` or ``ACT_MODE`` write during a pass
     - The running pass keeps the setting captured with its ``START``. The
       register reads back the new value at once, and the next ``START``
       written captures it.
   * - ``ZERO_POINT`` or ``ACT_MODE`` write while a ``START`` is pending
     - The pending pass keeps the setting captured when its ``START`` was
       accepted, however long it then waits for its inputs, a running pass,
       a drain or the clear sweep. Only a ``START`` written after the write
       takes the new value.
   * - Setting write against a ``START``
     - The register port performs one access at a time, in the order of the
       handshakes, so the two never meet in one cycle. A write acknowledged
       before the ``START`` is requested is captured by it, and a write
       requested after the ``START`` has been acknowledged is not.
   * - ``START`` dropped as command overrun
     - It captures nothing. The pending start keeps its setting, and the
       command overrun bit is set.
   * - Setting write during a drain or the clear sweep
     - The drain and the sweep carry no activations and are not affected.
       A ``START`` written during them captures the registers as they are
       at its write.
   * - Tile register write against a weight or map write
     - In the cycle after a pass begins, the top writes the pass's setting
       to the tile register of all four tiles at once. The load unpack
       issues no weight or map write to any tile in that cycle, and a beat
       that is being written waits in its tile's beat register for the
       cycle. No beat is lost, and ``ld_ready`` can fall for that cycle.
       Only weight and map writes are held.
   * - Core reset alone, with the drop's registers set
     - ``ZERO_POINT``, ``ACT_MODE``, the setting of a pending start (which
       the reset clears with the start) and every tile's copy return to
       zero, which is mode 0 (INT8). Software writes both registers again
       before the ``START`` of a UINT8 layer. A write taken just before the
       reset is acknowledged and its effect lost, as for any register.
   * - ``cfg_clk`` reset alone, with the drop's registers set
     - The registers, the setting of a pending or running pass and the
       tiles' copies are in the core domain and do not change. A write to
       either register that the reset interrupts has been performed once or
       not at all, as for any access, and the master can read the register
       to learn which.

Resets
------

Each reset pin clears two flops at once, and the logic behind the ports then
sees the reset through two more flops of its clock, so it enters and leaves
reset on a clock edge. ``core_rst_n`` reaches the core on ``core_clk``.
``cfg_rst_n`` reaches the register side of the port on ``cfg_clk`` and the
core side of the handshake on ``core_clk``. Any low pulse is caught, even one
that no rising edge samples, and it holds the logic in reset for at least two
cycles. Either reset may be applied while the other domain runs.

Edges in the table are the rising edges of the named clock, counted from the
first one after the pin changes. Both pins are asynchronous, so a change just
before an edge can be counted from the next edge instead, which moves the
event one cycle later.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Event
     - Edge
   * - ``ld_ready`` and ``dr_valid`` low
     - From the third ``core_clk`` edge after ``core_rst_n`` falls through
       the fourth edge after its release
   * - Last load or drain transfer that can happen
     - Second ``core_clk`` edge after the fall
   * - First load beat taken after the reset
     - Fifth ``core_clk`` edge after the release
   * - Clear sweep ends (``STATUS`` bit 3 low)
     - 132 cycles after the release of ``core_rst_n``
   * - ``cfg_ack`` low
     - From the third ``cfg_clk`` edge after ``cfg_rst_n`` falls
   * - No request taken
     - From the third ``core_clk`` edge after ``cfg_rst_n`` falls until
       ``cfg_req`` has been seen low after the release

A request is taken after a ``cfg_clk`` reset if ``cfg_req`` was low at a
rising ``cfg_clk`` edge after the release of ``cfg_rst_n``, at the first such
edge at the earliest. A master that is reset with the port and raises a
request in the first ``cfg_clk`` cycle after the release is therefore served.
