Partitions
==========

The engine is built as three levels: ``ssa_tile`` (placed four times),
``ssa_merge`` (placed once) and ``ssa_top``. Every partition port is driven
from a register and every partition input is registered before it reaches
logic, apart from ``rst``, ``scan_en`` and the scan chains, and in the final
RTL drop the tile's ``act_data`` (section Tile register and row inputs). A
cycle number below counts ``core_clk`` cycles at the partition's pins.

Common ports
------------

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
     - Core clock.
   * - ``rst``
     - in
     - 1
     - Synchronous reset, active high, from a register in the top.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable.
   * - ``scan_in``
     - in
     - 4
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 4
     - Scan chain outputs.

ssa_tile
--------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``wr_valid``
     - in
     - 1
     - Write bus: one 32-bit write a cycle.
   * - ``wr_addr``
     - in
     - 10
     - 0x000 to 0x0FF weight buffer A, 0x100 to 0x1FF buffer B (word
       8j+r is row r of block j), 0x200 to 0x23F column map entries,
       0x280 to 0x2FF tile registers. The base has no tile register, and
       the drop has one at 0x280. Other addresses are ignored.
   * - ``wr_data``
     - in
     - 32
     - Write data. A map entry uses bits 27:0, the drop's tile register
       bits 8:0.
   * - ``pf_valid``
     - in
     - 1
     - Prefetch order: read block ``pf_block`` into the shadow registers
       and its map entry into the tile control.
   * - ``pf_block``
     - in
     - 6
     - {buffer, block}. Also the map entry index.
   * - ``act_valid``
     - in
     - 1
     - A sample of a block step is on ``act_data``.
   * - ``act_block_valid``
     - in
     - 1
     - The step carries a block (1) or is idle for this tile (0).
   * - ``act_first``
     - in
     - 1
     - The step is the first of the pass.
   * - ``act_last``
     - in
     - 1
     - The step is the last of the pass.
   * - ``act_sample``
     - in
     - 5
     - Sample number, equal to the cycle within the step.
   * - ``act_data``
     - in
     - 64
     - Activations of the sample, row r in bits 8r+7:8r.
   * - ``out_valid``
     - out
     - 4
     - Column c carries a contribution (map valid and step valid).
   * - ``out_slot``
     - out
     - 8
     - Window slot of column c in bits 2c+1:2c.
   * - ``out_lane``
     - out
     - 16
     - Output lane of column c in bits 4c+3:4c.
   * - ``out_psum``
     - out
     - 80
     - Partial sum of column c, signed, in bits 20c+19:20c.
   * - ``out_step_valid``
     - out
     - 1
     - ``act_block_valid`` of the sample.
   * - ``out_first``
     - out
     - 1
     - ``act_first`` of the sample.
   * - ``out_last``
     - out
     - 1
     - ``act_last`` of the sample.
   * - ``out_sample``
     - out
     - 5
     - ``act_sample`` of the sample.

A sample at the ``act_*`` pins in cycle c leaves at the ``out_*`` pins in
cycle c+11: row input register, row skew, product register and the partial
sum chain (rows 0 to 7 in cycles c+2 to c+10), and the output register. The
``out_*`` pins are low (``out_valid``, ``out_step_valid``) in every cycle
that carries no sample.

The merge does not read ``out_first``. Its output register and the bit of
the step pipeline that carries ``act_first`` to it therefore serve no
function, which departs from the rule that every cell serves the function.
They are kept because the tile's pins are frozen.

``pf_valid`` is high for one cycle, exactly 32 cycles before sample 0 of the
step whose block it names is at the ``act_*`` pins. Within a pass this is
the cycle of sample 0 of the step before. Row r takes the new weights when
sample 0 of the new step reaches its multiplier (r cycles after row 0), and
its shadow register is reloaded only after that. The map entry travels with
the samples and applies from sample 0 of the new step at the output
register. A step without a prefetch (an idle step) has ``act_block_valid``
low, and its outputs carry no valid column.

The top never drives a column map write (``wr_addr`` 0x200 to 0x23F) in a
cycle with ``pf_valid`` high, and never writes a weight buffer from the
cycle of the prefetch of its first block in a pass until 32 cycles after the
prefetch of its last block.

Tile register and row inputs
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The final RTL drop gives the tile one register on its write bus, which holds
the activation setting of the pass. Writes to 0x281 to 0x2FF are ignored, as
are the other bits of ``wr_data``.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - ``wr_addr``
     - Bits
     - Field
   * - 0x280
     - 8
     - Activation mode: 0 INT8, 1 UINT8 less the zero point.
   * - 0x280
     - 7:0
     - Zero point, unsigned.

The register is 9 flops with the synchronous reset ``rst``, on the tile's
scan chains, and the row inputs use no other value. The top writes the
pass's captured setting to all four tiles at once, once per pass. With the
pass beginning in cycle B of the top, the write is on the tiles' ``wr_*``
pins in cycle B+2 and the register holds it from B+4, while the pass's first
activation bank read comes in B+35 and its first sample reaches the
``act_data`` pins in B+38. The top drives no weight or map write to any
tile in the cycle of this write. The RTL asserts that no tile register write
arrives while a sample is between a bank read and a row input register, and
that the setting written equals the pass's captured setting.

In the drop the row input adds a 9-bit addend to the activation byte: zero
in mode 0, where bit 8 is the byte's sign, and minus the zero point in mode
1. The addend is formed from the tile register and is constant for the pass.
Rows 1 to 7 register the byte at the pins, as the base does, and add in their
first skew stage. Row 0 has no skew stage, so its add is split by its row
input register. Ahead of that register lie the bit generate, propagate and
half-sum terms and the first level of a Sklansky carry tree, and behind it,
in the product stage, the other two levels and the sum bits. The latency
above does not change. ``act_data`` is thus the tile's one input that reaches
logic before a register. The logic ahead of the register must fit the 228 ps
that the pin's budget leaves inside the tile (the constraints, section Port
budgets), so row 0's input register is placed near its ``act_`` pins on the
north edge.

ssa_merge
---------

Tile t drives bits [4t+3:4t] of the per-column buses (column c at 4t+c),
with the same layout within a tile as the tile's ``out_*`` pins.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``in_valid``
     - in
     - 16
     - Tile outputs, column 4t+c.
   * - ``in_slot``
     - in
     - 32
     - Slot of column 4t+c in bits 8t+2c+1:8t+2c.
   * - ``in_lane``
     - in
     - 64
     - Lane of column 4t+c in bits 16t+4c+3:16t+4c.
   * - ``in_psum``
     - in
     - 320
     - Partial sum of column 4t+c in bits 80t+20c+19:80t+20c.
   * - ``in_step_valid``
     - in
     - 4
     - Tile t's ``out_step_valid``.
   * - ``in_first``
     - in
     - 4
     - Tile t's ``out_first``. The merge does not read it.
   * - ``in_last``
     - in
     - 4
     - Tile t's ``out_last``.
   * - ``in_sample``
     - in
     - 20
     - Tile t's ``out_sample`` in bits 5t+4:5t.
   * - ``drain_start``
     - in
     - 1
     - One-cycle order to drain all 2,048 results.
   * - ``drain_valid``
     - out
     - 1
     - A drain beat is on ``drain_data``.
   * - ``drain_ready``
     - in
     - 1
     - The top takes the beat in a cycle with ``drain_valid`` high.
   * - ``drain_last``
     - out
     - 1
     - Beat 511.
   * - ``drain_data``
     - out
     - 128
     - Drain beat, as at the ``dr_data`` port.
   * - ``drain_busy``
     - out
     - 1
     - High from the cycle after ``drain_start`` until the last result has
       been cleared.
   * - ``sweep_busy``
     - out
     - 1
     - High from reset until the clear sweep has written all banks.
   * - ``pass_done``
     - out
     - 1
     - One-cycle pulse once the accumulator writes of the last sample of a
       step flagged last are done.
   * - ``err_lane``
     - out
     - 1
     - One-cycle pulse: a lane conflict within a tile was seen.
   * - ``err_slot``
     - out
     - 1
     - One-cycle pulse: a slot conflict between tiles was seen.

A sample at the ``in_*`` pins in cycle c is written into its bank at the end
of cycle c+5 for even lanes and c+6 for odd lanes: merge input register, lane
match, four-input add, sample pairing, accumulate and write. The merge reads
``in_step_valid`` of every tile, and ``in_last`` and ``in_sample`` of tile 0
alone. The other tiles' copies of these two are equal by construction.

``drain_ready`` comes from a register in the top and is high while the top
can take two more beats. The top raises ``drain_start`` only when no pass is
in flight and ``sweep_busy`` is low.

Latency budget
--------------

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Stage
     - Level
     - Cycles
   * - Bank read address register, bank read data register
     - top
     - 2
   * - Strip transport register
     - top
     - 1
   * - Row input register
     - tile
     - 1
   * - Row skew, product register, partial sum chain of 8 rows
     - tile
     - 9
   * - Tile output register
     - tile
     - 1
   * - Merge input register
     - merge
     - 1
   * - Lane match, four-input add
     - merge
     - 2
   * - Sample pairing, accumulate, write
     - merge
     - 3 (4 for odd lanes)
   * - Total, activation bank read to accumulator write
     - 
     - 20 (21)

The schedule bound is 22 cycles. Each level asserts its own part of the
latency in its RTL.
