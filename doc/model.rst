Reference model
===============

The reference model packs a dense INT8 weight matrix into the engine's load
format and computes, from the load beats alone, the results that the drain
port must deliver, in both revisions. It is bit-exact for every result and
for the ``ERROR`` bits of a pass, but it does not model cycles, stalls or
resets. It is plain
Python 3 with no package beyond the standard library, and it is written from
the interface specification, the partition specification and the
compressed-sparse-column format of the Eyeriss v2 reference article (section
on the CSC format).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Contents
   * - ``model/pack.py``
     - Packing of one pass, checks of the pack rules, the plain matrix
       product.
   * - ``model/beats.py``
     - Load beats of a pass and their order.
   * - ``model/engine.py``
     - The engine seen at its ports: memories written by load beats, the
       order of commands, passes, pack-rule breaches, drains and the
       registers that set a pass's activations.
   * - ``model/make_cases.py``
     - The generator of ``tests/cases/``.
   * - ``model/selftest.py``
     - The model's self-test.

Packing
-------

A pass covers 16·ROWS inputs. Tile t, input block i and row r hold input
k = 4·ROWS·t + ROWS·i + r of the pass. In each ROWS x 64 sub-matrix the
all-zero columns are dropped, and the kept columns are grouped into packed
blocks of at most four. Unused fields of a block are invalid with all bits
zero, and their weights are zero.

The packer plans one block step at a time for all four tiles, so that block k
of every tile meets the others in step k. A tile works through its input
blocks in order and takes every block from its current input block, which
keeps the blocks of an input block together as the segment table needs.
Within a step the tiles choose one after another. A tile takes up to four
columns on different lanes, ordered by the number of its columns still left
on the lane (most first), then by whether another tile has already claimed
the lane in this step, then by column number. A column on a lane claimed in
this step with another slot is never taken, and every chosen column claims
its lane and slot. The chosen columns fill fields 0 upward in the order in
which they were taken. This keeps both pack rules by construction.

Because a claim binds the tiles that choose later, every order of the tiles
is tried, once with claimed lanes preferred and once with them avoided. The
plan kept is the one that leaves the smallest bound on the rest of the pass
(the largest over the tiles, then the sum), where a tile's bound is the sum
over its remaining input blocks of the larger of a quarter of its columns,
rounded up, and the largest number of its columns on one lane. Ties go to the
first plan in the order avoided before preferred and tiles in lexicographic
order. A tile for which no column fits takes an empty block, with every field
invalid, to stay in step. Such blocks occur in the ``accumulate``,
``workload`` and ``small`` cases.

Blocks 0 to 31 of a tile go to its first buffer and blocks 32 to 63 to the
other one, whose segment table starts again at block 0. A case can give a
tile's first buffer fewer blocks, down to none, and the rest then go to the
other buffer. Each buffer's segment table counts the blocks of each input
block that it holds. The pass block count is sent in the first buffer's
segment beat, and the count field of the second buffer's segment beat is
zero. A pass that needs more than 64 blocks in a tile is refused.

The pack rules hold for the alignment in which block k of every tile runs in
step k. The engine keeps that alignment through a late second buffer, because
the whole array takes the idle steps. The ``stream`` case does not depend on
it, since its crossing tiles name one slot per lane between their blocks from
32 on. The ``late_crossing`` case depends on it on purpose, and the generator
checks that an engine that idled tile 1 alone for 1 to 7 steps before its
block 32 would drain other results and set the slot conflict bit.

Load beats
----------

Every beat of a pass is sent before any beat of the next pass, as the
interface specification requires in section Load beats. The beats of a pass
are sent in three groups, each interleaved over the tiles in the order 0, 1,
2, 3, 0 and so on, skipping a tile that has no beat left:

1. each tile's first buffer: weight beats (two per block), map beats (one per
   four blocks), and the segment beat with the commit flag,
2. each tile's activation bank: 64 beats, the commit flag on the last,
3. the second buffer of each tile whose count exceeds its first buffer's
   share, as in group 1.

Weights of the next pass thus never queue behind activation beats, which
wait for the running pass to end. A tile starts a case at buffer A and
alternates between the buffers as the interface specification states. A
count of zero is taken as a pass of up to 32 blocks, so the tile's next pass
goes to its other buffer.

Pass and drain
--------------

The engine takes a tile's blocks from its first buffer and, for a count
above that buffer's a(4), from block 0 of the other buffer on. The input
block of a block follows from the segment table, and a column's partial sum
over the ROWS rows of a sample is checked to fit in 20 bits. Block k of every
tile runs in step k. In each step the engine first drops, within every tile,
each valid column whose lane a lower-numbered column of the tile already
names (lane conflict), and then drops, for every lane, the columns of the
tiles whose slot differs from that of the lowest-numbered tile with a column
on the lane (slot conflict). The remaining partial sums are added to Y[s][n]
with n = 16·slot + lane, wrapping at 32 bits. A drain produces the 512 beats
in the order of the interface specification (section Drain) and clears the
results.

``Engine.command`` takes the value of a ``COMMAND`` write. Commands take
effect in the order in which they are written, as the interface
specification states, and a write with both bits queues the start before the
drain. A drain therefore holds every pass started since the drain before it.
A start whose inputs are all committed runs at once. Otherwise it waits and
runs at the load beat that commits its last input, and a drain written after
it waits with it. For a tile whose count exceeds its first buffer's a(4) the
model also waits for the second buffer, where the engine would take idle
steps, and the results are the same. A start or drain that ends later is
found in ``Engine.ended``. A ``START`` written while a start waits, or a
``DRAIN`` while a drain waits, is dropped and sets the command overrun bit.
In ``passes.hex`` a drain after a pass stands for a ``DRAIN`` written after
that pass's ``START`` and before the next one.

Revisions and activation modes
------------------------------

``Engine(rows, revision)`` models the base (revision 1, the default) or the
final RTL drop (revision 2), and ``Engine.reset`` stands for a core reset.
``write_register`` and ``read_register`` take a register address of the
interface specification. They cover ``ID``, ``COMMAND``, ``ERROR``,
``SCRATCH``, ``ZERO_POINT`` and ``ACT_MODE``, and refuse ``STATUS``,
``COUNT`` and ``PASS_CYCLES``, which the model does not hold. Revision 1
ignores writes to ``ZERO_POINT`` and ``ACT_MODE`` and reads them as zero.

A ``START`` captures ``ACT_MODE`` and ``ZERO_POINT`` when it is written, and
its pass runs with that setting, however long the start waits. The setting
of the last pass that ran stands for the tiles' copies (``tile_setting``).
``row_input`` gives the row input of an activation byte in either mode, and
an expected result is the plain matrix product of those row inputs and the
weights.

Case files
----------

The files under ``tests/cases/`` are generated and are changed only through
their generator. ``python3 model/make_cases.py`` rewrites every case folder,
and ``--rows N`` packs for ROWS = N (6 to 8). The committed
cases are packed for ROWS = 8 and must be regenerated if ROWS changes. The
files are read with ``$readmemh``, one value a line.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - File
     - Line
     - Contents
   * - ``beats.hex``
     - 35 digits
     - One load beat, {``ld_tag[11:0]``, ``ld_data[127:0]``}, in sending
       order. The beats of a pass follow those of the pass before.
   * - ``passes.hex``
     - 8 digits
     - One pass. Bits 15:0 its number of beats, bit 16 a drain follows,
       bits 23:20 the ``ERROR`` value expected after the pass, bits 31:24 the
       largest pass block count of its tiles. Other bits are zero.
   * - ``drain.hex``
     - 32 digits
     - ``dr_data`` of one drain beat, 512 lines for each drain in order.

The expected ``ERROR`` value assumes that the register is not cleared during
the case. The generator refuses a case of more than 2,048 beats, 4 passes or
2 drains, so a testbench can size its arrays by these numbers (``drain.hex``
has at most 1,024 lines).

``modes.hex`` (3 digits a line, one line per pass) gives the activation setting that each
pass captures with its ``START``: bit 8 ``ACT_MODE``, bits 7:0 ``ZERO_POINT``. A case without
the file runs every pass with ``ACT_MODE`` = 0, so the base's cases are read as before.
The drop's cases are written by ``python3 model/make_drop_cases.py FOLDER`` on revision 2 of
the model. The generator drives the model's registers and commands in the order of its test
in the testbench, takes each pass's setting from the ``START`` that ran it, and checks every
drain against the plain matrix product of the row inputs. Each case folder holds a README
line that names the generator. The drop's cases exist only in the drop's copy of the tree.
Its limits are those of the testbench's arrays (8,192 beats, 16 passes, 8 drains).

.. list-table::
   :header-rows: 1

   * - Case
     - Seed
     - Settings (mode/zero point)
     - Contents
   * - zero_point_layers
     - 1211
     - 1/10, 1/10, 1/200, 1/200
     - review finding D1: layer A of two accumulating passes, layer B of two, a drain after each layer. The generator checks that P2 at zero point 200 would change layer A.
   * - uint8_layer
     - 2213
     - 1/255
     - one UINT8 pass at zero point 255, played ahead of each base case (D2)
   * - uint8_corners
     - 3217
     - 1/0, 0/128, 1/255, 1/0
     - 0x80 and 0xC8 in mode 1 and mode 0; weight -128 (lane 5) and 127 (lane 12) on every row of input block 0 of all four tiles, lane sums 1,044,480 and -1,036,320 with activation 0 at zero point 255, and the negatives with activation 255 at zero point 0
   * - zero_point_sweep
     - 4219
     - 1/0, 1/1, 1/128, 1/255
     - one dense pass (32 full blocks per tile) at each zero point, activations 0 and 255, weights -128 and 127, partial sums to +-261,120
   * - uint8_accumulate
     - 5227
     - 1/37 x4
     - one UINT8 layer as four accumulating passes and one drain
   * - layer_modes
     - 6229
     - 0/200, 1/1, 1/1, 1/128, 0/1
     - four layers, each with its own setting, one drain per layer
   * - setting_writes
     - 7231
     - 1/0x3C, 0/0xA5, 1/0xE1, 1/0x0F
     - the register writes of the setting_writes test
   * - setting_resets
     - 8233
     - 1/0x5A, 1/0xC3 x3, 0/0
     - the resets of the setting_resets test; the mid-pass core reset is written to the model as the return of both registers to zero

Cases
-----

Every case starts from reset, with every tile at buffer A. Each case has its
own fixed seed, and every pass that keeps the pack rules is checked against
the plain matrix product when it is generated. Block counts below are those
of tiles 0 to 3 at ROWS = 8.

.. list-table::
   :header-rows: 1
   :widths: 15 8 24 10 43

   * - Case
     - Seed
     - Blocks per pass
     - Beats
     - Contents
   * - ``dense_steps``
     - 1101
     - 32/32/32/32
     - 548
     - Every block has four valid columns, and no map entry or weight block
       repeats within a tile (review finding R1). Samples 0 and 1 carry
       activations of -128 and 127 and two columns carry weights of -128 and
       127, so partial sums reach 131,072 and -130,048.
   * - ``sparse_preload``
     - 2203
     - 18/0/10/27, 12/22/5/11
     - 759
     - Two passes with a drain after each, the second in the other buffers
       (R2). Input blocks without columns occur. In the second pass every
       unused or ignored bit of the load format is random.
   * - ``stream``
     - 3307
     - 64/22/21/12, 40/15/38/19
     - 1045
     - Passes that use both buffers, with a drain after each. In the first
       only tile 0 crosses, with both buffers full. In the second tiles 0 and
       2 cross, from B to A for tile 2, on lanes 0 to 7 and 8 to 15 from input
       block 2 on.
   * - ``accumulate``
     - 4409
     - 23/22/26/20, 16/23/18/24, 26/24/23/20, 27/23/18/22
     - 1843
     - One layer of 64·ROWS inputs as four accumulating passes and one drain
       (R3), also checked against the product over the whole layer.
   * - ``workload``
     - 5501
     - 29/27/28/29, 31/28/29/30, 23/19/22/23, 20/23/24/22
     - 1961
     - Two layers of two passes, with drains after passes 2 and 4. In the
       sub-matrices 58% of the columns are zero in the first layer and 69% in
       the second.
   * - ``breach``
     - 6607
     - 13/12/14/15, 16/16/16/16
     - 787
     - A lane conflict of two columns (tile 1, step 2) and of three (tile 3,
       step 4). Slot conflicts in step 5, where tiles 0 and 2 name slot 1 and
       tiles 1 and 3 are dropped, and in step 6, where tile 0 is off the lane,
       tiles 1 and 3 name slot 2 and tile 2 is dropped. ``ERROR`` is 3. In the
       second pass all four columns of every block name one lane, lane
       s + 4t (mod 16) in step s for tile t, so every tile has a lane conflict
       on every lane. That pass alone sets the lane conflict bit and no
       other. A drain follows each pass.
   * - ``sparse_fields``
     - 8807
     - 32/32/32/32
     - 549
     - Tile t keeps every column of lanes 4t to 4t+3, two to a block. Block j
       has its valid columns in fields j and j+1 (mod 4). The other two fields
       are invalid and carry a random slot, nonzero weights and, field by
       field, every lane once per tile. Tile 3 keeps all its blocks in its
       second buffer, so its first buffer holds the segment beat alone, with
       a(4) = 0 and the count 32.
   * - ``late_crossing``
     - 9901
     - 40/40/22/14
     - 524
     - Tiles 0 and 1 cross with 32 blocks in each first buffer and 8 in each
       second one. Tile 1's block 32 names lanes 5 to 8 in slot 2, and
       tile 0's blocks 33 to 39 name one of these lanes each in slot 0 or 1,
       block 33 lane 5 in slot 0. The pack keeps the rules only while block
       k of both tiles runs in step k. A drain follows.
   * - ``command_order``
     - 9902
     - 14/15/16/13, 14/13/17/16, 15/16/17/19
     - 1201
     - Three passes. The first is drained alone, and the second and third
       add up before one drain. Every pass has products in the last two
       drain beats.
   * - ``small``
     - 7703
     - 4/1/6/4
     - 295
     - One short pass and a drain.

Self-test
---------

``python3 -m model.selftest`` runs in a few seconds and prints one line per
check. It packs random layers at ROWS = 6, 7 and 8 (two passes each, input
blocks from empty to dense, counts above 32 included), checks the pack rules,
runs the beats through the engine and compares the drain with the plain
matrix product. It repeats this at ROWS = 6 with every unused bit random,
compares a segment beat, a map beat and the drain order with values worked
out by hand, and runs a pass whose first buffers hold 14, 0, 32 and 12
blocks against the product and the next-buffer rule. It evaluates a small
hand-made breach with known results, and two passes with a ``DRAIN``
between their ``START`` writes and with none, against the products of each
pass and of both. It then checks that a flipped weight bit gives a mismatch, that a lane named
twice breaks the pack rules and that a beat after its buffer's commit is
refused.

For the drop it checks the read-back of ``ID``, ``ZERO_POINT`` and
``ACT_MODE`` in both revisions and their clearing by a core reset, the bytes
0x80 and 0xC8 with zero point 0 in both modes, and a weight of -128 on every
row of all four tiles into one lane, which sums to 1,044,480 with activation
0 and zero point 255 and to -1,044,480 with activation 255 and zero point 0.
It runs the sequence of review finding D1: a layer with zero point 10 as two
accumulating passes, the second ``START`` written before that pass's loads,
``ZERO_POINT`` = 200 written while it waits, and a second ``START`` dropped as
command overrun, against the products with zero point 10 and then with 200.
Last, every case under ``tests/cases/`` runs in mode 0 on revision 2 right
after a UINT8 layer with zero point 255 and must drain exactly its
``drain.hex`` with its ``ERROR`` values. The self-test exits with status 1 if
any check fails.

The model does not cover timing: idle steps, the late-commit decision, the
prefetch, the pipeline latency, the cycle of the tile register write, the
register port's handshake and the resets of one clock domain in mid-traffic
are left to the testbench. The 32-bit wrap of the accumulators is modelled,
but no case comes near it.
