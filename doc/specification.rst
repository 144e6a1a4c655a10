Specification
=============

Snowmelt-SSA is a sparse weight-stationary systolic matrix engine for INT8
inference. For one layer step it computes Y = X·W over 32 samples and 64
output columns, with INT8 activations and weights and INT32 results. Four
array tiles (``ssa_tile``) multiply, one merge-accumulate partition
(``ssa_merge``) adds their partial sums into the results, and the top
(``ssa_top``) holds the activation banks, the block sequencer, the register
port and the drain. The engine is implemented on ASAP7 for 1.06 GHz at the
slow corner. Ports, registers and the load and drain formats are specified in
the interface specification, and partition pins with their timing in the
partition specification.

Computation and data layout
---------------------------

A pass adds the contribution of 16·ROWS inputs (128 at ROWS = 8) to Y. Weights
arrive packed in the compressed-sparse-column layout of the Eyeriss v2
reference article (section on the CSC format). The data vector of that format
becomes the packed weight blocks, and the address vector becomes a segment
table that marks where the blocks of each input block start. The count vector
is not used. All-zero columns are dropped when the weights are packed, and
every kept column carries a column map field that names its output column.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Organization
   * - Input slice
     - Tile t, input block b (0 to 3) and PE row r hold input
       k = 4·ROWS·t + ROWS·b + r.
   * - Activation bank
     - One per tile, 128 words of 64 bits in a 1R1W register file. The
       address is {input block[1:0], sample[4:0]}, and a word holds the
       activations of one sample for one input block.
   * - Packed block
     - ROWS x 4 INT8 weights of one input block, stored as ROWS words of
       32 bits. Word r holds row r's weights for the four kept columns.
   * - Weight buffer
     - Two per tile (A and B, used in turn), 256 words of 32 bits each,
       which is 32 blocks of 8 words.
   * - Column map
     - One per tile, 64 entries of 28 bits. Entry j describes block j of
       buffer A, entry 32 + j block j of buffer B. Each of the four 7-bit
       fields is {valid, window slot[1:0], output lane[3:0]}.
   * - Output column
     - n = 16·slot + lane, 4 window slots of 16 lanes.
   * - Segment table
     - Five entries a(0) to a(4) per tile and buffer, held in the block
       sequencer. Segment i = [a(i), a(i+1)) holds the blocks of input block
       i, and a(4) is the number of blocks in the buffer.
   * - Pass block count
     - One per tile, 0 to 64. A tile past its count takes idle blocks.
   * - Accumulators
     - 2,048 INT32 results (32 samples x 64 columns) in eight 1R1W register
       files of 128 words of 64 bits.

Each tile sends 116 bits a cycle to the merge. For each of its four columns
these are {valid, slot[1:0], lane[3:0], partial sum[19:0]}, 27 bits, and once
per tile {step valid, first step, last step, sample[4:0]}, 8 bits. The merge
thus receives 464 bits and up to 16 column results a cycle. For each lane it
selects at most one column per tile, adds up to four partial sums and
accumulates the sum into the INT32 result, which wraps on overflow.

Accumulator bank b serves lanes 2b and 2b+1. A 64-bit word holds one lane's
results for two consecutive samples at address {lane bit, slot[1:0],
sample[4:1]}, with the even sample in bits 31:0. Each lane needs one
read-modify-write every two cycles, and the two lanes of a bank take turns. A
bank thus does at most one read and one write a cycle. A word is next touched
32 cycles later, in the next block step. The read-modify-write loop needs no
forwarding as long as it is shorter than 32 cycles.

Partial sums are 20 bits wide in both revisions. The largest sum of the base
is 8 x (−128) x (−128) = 131,072 = 2\ :sup:`17`, and that of the final RTL
drop is 261,120, just under 2\ :sup:`18` (section Final RTL drop). Both need
19 bits signed. The spare bit keeps the tile's pins equal in the two
revisions.

The packer keeps two rules. Within one tile's block the four valid columns
name four different lanes. Within one block step, valid columns of different
tiles that name the same lane also name the same window slot. The hardware
detects a breach of either rule, sets a sticky bit in ``ERROR`` and drops the
conflicting contribution, as the interface specification states in section
Where requests meet.

Operation
---------

Passes
^^^^^^

Before a pass, the load port fills the four activation banks and, for every
tile, one weight buffer with its column map half, its segment table and its
pass block count. A write of ``START`` then queues the pass. It begins once
its inputs are committed and no pass, drain or clear sweep is running. A start
can therefore be written ahead of the loads it waits for. The pass adds its
products onto the results held in the accumulators, which are zero after a
drain or the clear sweep. A layer with more than 16·ROWS inputs runs as
several passes and is drained once.

The four tiles run in lock-step. A block step lasts 32 cycles, one sample a
cycle, and at every step each tile takes its next block, or an idle block
once it is past its count. While any tile waits for its second buffer, the
whole array takes an idle step. The first
step is preceded by a prefetch step of 32 cycles that fills the shadow
weights. The pass ends when every tile is past its count and the merge has
written the last step. Within a pass each tile retires one packed block every
32 cycles, which is 16·ROWS multiply-accumulates a cycle on kept columns.

Shadow weights
^^^^^^^^^^^^^^

While a tile multiplies with its active weights, the next block's ROWS words
are read from the weight buffer, one a cycle, into shadow registers. The
weight is Booth-recoded (radix 4) as it is loaded, which takes the recoding
out of the product stage.

Row r sees each sample r cycles after row 0. The swap from shadow to active
weights travels down the array with the same skew. Row r swaps when sample 0
of the new step reaches its multiplier, and its shadow register is reloaded
only after its own swap. The block's column map entry is read in the prefetch
cycle, travels with the samples and applies from sample 0 of the new step at
the tile output register. Consecutive blocks therefore run without a bubble.

Buffers and commits
^^^^^^^^^^^^^^^^^^^

Every tile has a next-buffer pointer and starts a pass on that buffer. A tile
crosses to its other buffer only when its count exceeds the first buffer's
a(4), and the packer then fills the first buffer to 32 blocks. The decision
is taken at the start of the step of the tile's last block in the first
buffer, when the next prefetch is ordered. If the second buffer is not
committed by then, every tile takes an idle step and the decision is taken
again at the next step boundary. Because the whole array waits, block j of
every tile still runs in the same step, which the pack rule between tiles
relies on.

A commit closes a buffer, its map half and its segment table to writes until
the pass has read the buffer's last block. A buffer committed for the next
pass stays closed until that pass has used it. Passes of up to 32 blocks a
tile thus alternate between the buffers, and the next pass's weights load
while the current pass runs. An activation bank stays closed for the whole
pass and is reopened when the pass ends.

The top holds one load beat per tile while it writes the beat into the tile's
memories. Because a weight or map beat needs four cycles of the tile's 32-bit
write bus, the port runs at one beat a cycle only when beats are spread over
the four tiles in the order that the interface specification gives in section
Sustained load rate.

Drain and clear sweep
^^^^^^^^^^^^^^^^^^^^^

A drain is a command of its own. It reads the 2,048 results out through the
drain port as 512 beats and writes zero behind each word. It waits for a
running pass to end, and a start waits for a running drain. Both run in the
order in which they were written.

The register files have no reset. After every core reset the merge sweeps all
eight banks to zero at once with a full write mask, which takes 128 cycles,
and holds any start until the sweep ends. Results not yet drained are lost by
a core reset.

Per-pass overhead
^^^^^^^^^^^^^^^^^

The throughput figure holds within a pass. Between passes the activation
reload cannot overlap compute, because a bank is closed for the whole pass,
and the drain cannot overlap it either. The costs for passes of 32 blocks are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Item
     - Cycles
     - Derivation
   * - 32-block pass
     - 1,081
     - 32·(32 + 1) + 25: the prefetch step, 32 block steps, the pipeline
       latency and the cycles that begin and end the pass. 1,024 of these
       cycles carry blocks.
   * - Activation reload
     - 256
     - 4 banks x 128 words at two words a beat, one beat a cycle when the
       beats are interleaved over the tiles.
   * - Drain
     - 512
     - One beat a cycle while ``dr_ready`` is high. The activation reload
       runs at the same time.
   * - Drain hand-over
     - 10
     - From the end of the pass to the drain's first beat, and from the
       drain's last beat to the beginning of the next pass.
   * - Start after the pass
     - about 42
     - About five ``cfg_clk`` cycles (40 ns) for the handshake. None if the
       start is written during the previous pass.

Back-to-back accumulating passes thus take 1,081 + 256 = 1,337 cycles for
1,024 cycles of blocks, which is 77% of the rate within a pass. A pass that is
followed by a drain takes 1,081 + 512 + 10 = 1,603 cycles, or 64%. A start
that is written only once the engine is idle adds about 42 cycles and lowers
these to 74% and 62%. The weights of the next pass do not add to the
overhead. A full buffer with its map and segment beats is 73 beats per tile,
292 for the four tiles, which load during the current pass. The testbench's
workload run measures the cycles per block, which must not exceed 32, and
prints the overhead of each pass.

Pipeline and latency
--------------------

The compiler's schedule fixes the time from activation bank read to
accumulator write at 22 cycles or fewer, in both revisions. The planned
pipeline takes 12 + ROWS cycles, which is 20 at ROWS = 8. Odd lanes are
written one cycle later because the two lanes of a bank take turns.

.. list-table::
   :header-rows: 1
   :widths: 52 12 16 20

   * - Stage
     - Level
     - Cycles
     - Done after cycle (ROWS = 8)
   * - Bank read address register, bank read data register
     - top
     - 2
     - 2
   * - Strip transport register, equal for all tiles
     - top
     - 1
     - 3
   * - Row input register (the drop's zero-point subtract ahead of it)
     - tile
     - 1
     - 4
   * - Row skew, product register, partial sum chain
     - tile
     - ROWS + 1
     - 13
   * - Tile output register
     - tile
     - 1
     - 14
   * - Merge input register
     - merge
     - 1
     - 15
   * - Lane match, four-input add
     - merge
     - 2
     - 17
   * - Sample pairing, accumulate, write
     - merge
     - 3 (odd lanes 4)
     - 20 (21)

The one or two cycles left under the bound are kept for the floorplan and are
not spent in the PE. Each level asserts its own part of the latency in its
RTL, with the cycle counts of the partition specification, section Latency
budget.

The multiply has its own stage ahead of the partial sum adder, so the hop
between PE rows stays one cycle and the drop's 9x8 multiply lands in the same
stage. This product stage is the tightest in the design. A hand count gave it
about 30 ps of slack in LVT at the slow corner and none in RVT. The plan
budgeted it from a trial synthesis of the PE before the tile outline was
frozen, and kept a carry-save form of the product (17 more flops per PE) in
reserve for a stage with less than 50 ps of slack. The trial (run record of
the PE budget) left the base's stage 236.5 ps in LVT before placement, so the
product is resolved in its own stage and registered once, and the carry-save
form is not built. The slack of the routed base tile, and how the drop closes
the stage, are given in section Final RTL drop.

Units and levels
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 10 44 20 14

   * - Level
     - Placed
     - Units
     - Macros
     - Cells (estimate)
   * - ``ssa_tile``
     - 4 times
     - Tile control with input registers, write decode and prefetch
       sequencing, weight buffers, column map, PE (weight, shadow weight,
       product, partial sum), PE array with row skew, output register
     - 2 x fakeram7_256x32, 1 x fakeram7_64x28
     - 23,000 (drop about 24,800)
   * - ``ssa_merge``
     - once
     - Input register, lane match, lane adder, sample pairing and bank
       control, accumulator read-modify-write with clear sweep, drain read
       and clear
     - 8 x fakeregfile_128x64
     - 19,000
   * - ``ssa_top``
     - top
     - Load unpack, activation banks and strip feed, block sequencer with
       segment tables, register file and register-port bridge, drain port,
       reset control, clock gates
     - 4 x fakeregfile_128x64
     - 10,000

The engine thus holds about 4 x 23,000 + 19,000 + 10,000 = 121,000 cells and
24 macros. Every memory sits behind a wrapper (``ssa_sram_256x32``,
``ssa_sram_64x28``, ``ssa_regfile_128x64``), as do clock gates
(``ssa_clock_gate``) and synchronizers (``ssa_sync``, ``ssa_reset_sync``).
The fakeram7 macros are single-ported with one address, a chip enable and a
write enable. The fakeregfile is 1R1W with a write mask. All three return read
data one cycle after the clock edge that takes the address. The project keeps
its own simulation models of them, because the kit's are missing or have other
ports. The kit gives them typical timing views only, so every figure that
rests on a macro's timing is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 26 20 14 28 12

   * - Macro
     - Size (um)
     - Area (um2)
     - Use
     - Count
   * - fakeram7_256x32
     - 8.36 x 42.00
     - 351.1
     - weight buffer
     - 8
   * - fakeram7_64x28
     - 14.63 x 6.00
     - 87.8
     - column map
     - 4
   * - fakeregfile_128x64
     - 8.36 x 33.60
     - 280.9
     - accumulator and activation bank
     - 12

Every macro has all its signal pins on one edge, in M4. The column map is
single-ported, so a load write to the inactive half can meet the once-a-step
read of the next entry. The top holds the write for that cycle. A weight
buffer is written only while no pass uses it.

The cell counts of every level are kept below for both revisions. A
synthesized count is that of the level's netlist in the sign-off figures
(``runs/signoff.csv``), and a routed count includes the scan flops, taps, clock
buffers and repair buffers of the run named. The merge's base build serves
both revisions.

.. list-table::
   :header-rows: 1
   :widths: 13 10 13 20 24 20

   * - Level
     - Revision
     - Estimate
     - Synthesized
     - Routed
     - Run
   * - ``ssa_tile``
     - 1
     - 23,000
     - 19,773
     - 21,704
     - ssa_tile-route-3
   * - ``ssa_tile``
     - 2
     - 24,800
     - 20,026 (+1.3%)
     - 21,926 (+1.0%)
     - ssa_tile_drop-route-1
   * - ``ssa_merge``
     - 1
     - 19,000
     - 27,668
     - 31,620
     - ssa_merge-route-4
   * - ``ssa_merge``
     - 2
     - 19,000
     - 27,668 (base build)
     - 31,620 (base build)
     - ssa_merge-route-4
   * - ``ssa_top``
     - 1
     - 10,000
     - 10,491
     - 18,484 after the change stage, with 2,213 hold buffers from the tree
       stage and 1,178 from global route; 18,319 in run ssa_top-route-6
     - ssa_top-route-7
   * - ``ssa_top``
     - 2
     - 10,000
     - 10,770 (+2.7%)
     - 18,324 after the change stage (−0.9%), with 3,256 hold buffers from
       the tree stage and 2 from global route; 17,378 in run
       ssa_top_drop-route-2, with 1,556 and 1,143
     - ssa_top_drop-route-3

The merge's cells and flops by unit are given below.

.. list-table:: Merge cells and flops by unit after synthesis
   :header-rows: 1
   :widths: 34 24 8 10 8 16

   * - Unit
     - Module
     - Copies
     - Cells
     - Flops
     - Area (um2)
   * - Input register
     - ``ssa_merge_input``
     - 1
     - 908
     - 442
     - 151.6
   * - Lane match
     - ``ssa_lane_match``
     - 16
     - 4,044
     - 304
     - 450.7
   * - Partial sums held beside the lane match
     - ``ssa_merge``
     - 1
     - 640
     - 320
     - 107.3
   * - Lane adders
     - ``ssa_lane_adder``
     - 16
     - 9,168
     - 352
     - 1,200.2
   * - Sample pairing
     - ``ssa_sample_pairing``
     - 8
     - 2,834
     - 768
     - 405.9
   * - Accumulator read-modify-write, clear sweep and bank ports
     - ``ssa_accumulator``
     - 1
     - 4,951
     - 737
     - 644.0
   * - Drain read and clear
     - ``ssa_drain_read``
     - 1
     - 5,076
     - 752
     - 617.4
   * - Step sample, error flags and pass end
     - ``ssa_merge``
     - 1
     - 47
     - 13
     - 6.6
   * - Total, without the eight register files
     -
     -
     - 27,668
     - 3,688
     - 3,583.7

The lane adders hold a third of the cells, because each of the 16 lanes
selects one column per tile from all 320 partial-sum bits before its two
carry-save rows and its 22-bit adder. The drain takes 5,076 cells for its
four-entry queue of 128-bit beats with the multiplexers that gather a beat
from two banks, and the accumulator 4,951 for its sixteen 32-bit
accumulate adders and the banks' address and write-data registers. The
merge is therefore planned at about 27,700 cells after synthesis and about
31,600 after placement, clock tree and hold repair (31,620 routed in run
``ssa_merge-route-4``), in place of the estimate of 19,000.

The figures were counted on the merge's hierarchical synthesized netlist
(``SYNTH_HIERARCHICAL=1``, ``1_2_yosys.v``) in the build of commit 2545bd3,
whose merge RTL is that of commit 578fb4c. The total equals that of run
``ssa_merge-route-4``. The routed merge has 3,680 flops, because the eight
``accumulate_write`` flops feed only the latency assertion and are not in
the routed netlist.

ROWS parameter
--------------

ROWS sets the number of PE rows in a tile and is defined once, in ``ssa_pkg``.
The architecture accepts 6 to 8, and the value is chosen to bring the tile
nearest its planned 23,000 cells. ROWS is 8. The first synthesis of the tile
at ROWS = 8 gave 16,224 cells (the PE budget record), and 20,104 once scan
flops, taps and repair buffers were placed (run ssa_tile-place-5). Fewer rows
would take the tile further below the plan and lower the throughput with it,
so 8 is the nearest value. Below 8, each input block holds ROWS inputs and
the upper activation bytes of a bank word are unused. Pins and formats do not
change with ROWS. The ``ID`` register reports the value.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - ROWS
     - Inputs per pass
     - MACs per cycle
     - Latency (cycles)
   * - 6
     - 96
     - 96
     - 18
   * - 7
     - 112
     - 112
     - 19
   * - 8
     - 128
     - 128
     - 20

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 32 42

   * - Clock
     - Mode
     - Period
     - Domain
   * - ``core_clk``
     - func
     - 0.943 ns (1.06 GHz at SS, 0.63 V, 100 C)
     - Everything except the register-port side of the bridge
   * - ``cfg_clk``
     - func
     - 8 ns (125 MHz), asynchronous to ``core_clk``
     - Register-port side of the bridge
   * - both
     - shift
     - 10 ns (100 MHz), ``scan_en`` = 1
     - Scan chains

Both clocks enter at the top's southwest corner. Setup uncertainty is 30 ps
and hold uncertainty 8 ps in every mode. Timing is signed off at the slow
corner (SS, 0.63 V, 100 C) and the fast corner (FF, 0.77 V, 0 C) with 5% OCV
derates early and late, and 10% on the macros, which have typical views only.

``core_rst_n`` and ``cfg_rst_n`` are asynchronous and active low. Each is
synchronized by ``ssa_reset_sync``, once in each clock that uses it:
``core_rst_n`` in ``core_clk``, ``cfg_rst_n`` in ``cfg_clk`` and in
``core_clk``. Two catch flops are cleared at once by the pin, and two plain
flops of the clock follow them, so the reset that the logic uses changes only
on a clock edge, and a flop that goes metastable on either edge of the reset
has a cycle to settle before the next one reads it. A pulse shorter than a
cycle whose fall meets the setup window of the first plain flop leaves the
synchronizer's output high for one cycle only, so the core reset also holds
the cycle after its first one, which makes it two cycles long at least.

The partitions receive a registered synchronous reset ``rst`` from the top,
so they enter and leave reset one cycle after the top's logic, which is still
in reset at their first reset edge and drops what they sent before it. The
drain port takes beats from the merge by a handshake, so its reset lasts
while either the core reset or the merge's reset is high, and it leaves
reset one cycle after the top's logic. Control flops use the synchronous
resets and datapath flops have none. Only the catch flops keep an
asynchronous reset, because the scan flops of ASAP7 have none, and they stay
off the chains.

The register port crosses into the core domain with a four-phase handshake.
``cfg_req`` is synchronized into ``core_clk``, the access is done in the core
domain, and the acknowledge is synchronized back. Address, write data and read
data are held stable across the handshake and need no synchronizer. The core
side of the handshake (acknowledge flop and the access in flight) is reset by
``cfg_rst_n`` synchronized into ``core_clk``, not by the core reset. The
acknowledge then cannot fall while ``cfg_req`` is high, and a core reset can
neither repeat an access nor lose an acknowledge. The request synchronizer has
no reset, and after a ``cfg_clk`` reset the core takes no request until it
has seen ``cfg_req`` low, so a request that the master holds through that
reset is not performed twice. What each reset does alone
is given in the interface specification, sections Where requests meet and
Resets.

Scan
^^^^

There are four chains per partition instance and four at the top, 24 in all.
Scan ports are declared in the RTL of every partition and of the top, with
``scan_out`` tied low. The chains are stitched after synthesis. No chain
crosses a clock domain, so the top's ``cfg_clk`` flops form a chain of their
own. No chain ends on the first stage of a synchronizer, and the catch
flops of the reset synchronizers stay off the chains. Clock gates are made transparent by
``scan_en`` through their test enable.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Chains
     - Instance
     - Clock
   * - 0 to 3
     - ``u_tile0``
     - ``core_clk``
   * - 4 to 7
     - ``u_tile1``
     - ``core_clk``
   * - 8 to 11
     - ``u_tile2``
     - ``core_clk``
   * - 12 to 15
     - ``u_tile3``
     - ``core_clk``
   * - 16 to 19
     - ``u_merge``
     - ``core_clk``
   * - 20 to 22
     - top
     - ``core_clk``
   * - 23
     - top
     - ``cfg_clk``

Floorplan
---------

The top is about twice as wide as it is tall and follows the data flow from
west to east. A west band holds the load unpack, the four activation banks
and the block sequencer. The register-port bridge and the clock entry are
placed at its southwest corner. The four tiles form a 2x2 quad, with tile0 and
tile1 in the north row (R0) and tile2 and tile3 in the south row (MX). Each
tile takes its inputs (activations, write bus, step control) on its outer
edge, which is north in R0 and turns south under MX. They are fed from the
west band along a north and a south strip. Each tile puts its 116 output bits
on its east edge, which stays east under MX. tile1 and tile3 thus feed the
merge directly across the vertical channel between the quad and the merge.
The outputs of tile0 and tile2 leave into the channel between the two tile
columns and run east along the centre channel. The merge is placed east of
the quad and takes all 464 bits on its west edge. The drain port sits in a
narrow band along the east edge.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Item
     - Size
     - Basis
   * - Tile core
     - at least 6,130 um2, about 97 x 63 um
     - Drop cells, macros and taps at 54%
   * - Merge core
     - at least 9,090 um2, about 66 x 138 um
     - Cells, macros and taps at 46%
   * - West band
     - about 30 um wide
     - Top logic and activation banks at about 45%
   * - North and south strips
     - about 10 um each
     - Tile inputs, 133 bits per tile
   * - Channels
     - 12 um
     - Between the tile columns, the tile rows and the quad and the merge
   * - Drain band
     - about 10 um wide
     - Drain port registers and ``dr_*`` pins
   * - Top
     - 324 x 158 um from the cores
     - Widths and heights of the items above

Utilization is cells, taps and macros over the core, so each core is sized
first and the outline adds the inset. The tile is sized for the drop. Its
24,800 cells at about 0.1 um2 take 2,480 um2, and its macros 790 um2
(2 x 351.1 + 87.8). With about 40 um2 of tap and end cap cells, 3,310 um2 at
54% needs a core of at least 6,130 um2. The base fills that core to about
51%. The merge's 19,000 cells take 1,900 um2 and its eight register files
2,247 um2. With about 35 um2 of taps, 4,182 um2 at 46% needs at least
9,090 um2. The top's 10,000 cells (about 1,000 um2) and its four register
files (1,124 um2) fill a band of 30 x 158 um to about 45%.

The first implementation redid these sizes from the synthesized netlists. The
tile has fewer cells than planned but more area a cell, and the merge has
about 50% more cells than planned, so both cores grew at the planned
utilization. The outline follows from them, with bands, strips and channels
as planned, except that the top's west band is 31.5 um wide and its drain band
8.6 um, in the same outline: with the hold repair of the first routed tops the
band's cells took 53% of a 30 um band, and still 49.3% after the tree once the
band's registers had a clock root of their own (run ssa_top-route-6), against
45% planned and 49% at most. These outlines are frozen at RTL freeze. Every
later build of a level, the final RTL drop included, uses the same die and
core, stated here and in each level's flow configuration, and no longer sizes
its core from its cell area.

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 18 18

   * - Level
     - Die
     - Core
     - Utilization
     - Run
   * - ``ssa_tile``
     - 107.174 x 76.222 um
     - 103.086 x 71.820 um at (2.052, 2.160)
     - 52.6% base, 54% planned with the drop
     - ssa_tile-route-3
   * - ``ssa_merge``
     - 84.334 x 172.701 um
     - 80.244 x 168.480 um at (2.052, 2.160)
     - 46.2% placed
     - ssa_merge-route-4
   * - ``ssa_top``
     - 366.8 x 188.9 um (1.94:1)
     - 362.8 x 184.9 um at (2.0, 2.0)
     - west band 31.5 um wide, 47.5% after the change stage
     - ssa_top-route-7

The height of 158 um is two strips of 10 um, two tile cores of 63 um and the
centre channel of 12 um. The width of 324 um is the west band, two tile cores
of 97.3 um, two channels, the merge core of 65.9 um and the drain band. An
inset of about 1 um around every partition core and around the top's core
brings the outline to about 332 x 164 um, still about 2:1. The outline is
frozen at RTL freeze and is the same in both revisions.

The centre channel carries only the 232 output bits of tile0 and tile2. In
12 um, ASAP7's horizontal M4 (48 nm pitch) gives 250 tracks and M6 (64 nm
pitch) gives 187, 437 in all, and the channel uses 53% of them. The outputs of
all four tiles (464 bits) would not fit. The north strip carries 266 input
bits beside tile0 (its own and tile1's) on 208 M4 and 156 M6 tracks, which is
73% of them. The strips are the densest top-level routing and are checked in
the top's trial global route.

Macro pins face the logic they serve, with room for hold buffers at the pins.
In the tile the weight buffers and the column map face the PE array and the
tile control, in the merge the register files face the accumulator logic, and
in the top the activation banks face the strip feed. Partition pins are placed
by interface. The tile has its inputs, ``rst`` and scan pins on its north
edge, ``out_*`` on its east edge and ``core_clk`` on its south edge, which
faces the centre of the quad. The merge has ``in_*`` on its west edge,
``drain_*`` on its east edge, its control and status pins where the west band
reaches them best, and ``core_clk`` near the middle of its west edge. Pin
sides are frozen at RTL freeze.

The partitions route signals up to M6 and put their supply pins on M6. The
top routes signals up to M7, and M7 over the partitions runs north-south only.
M8 and M9 carry power.

Clocking
--------

``core_clk`` enters at the southwest corner, while nearly every flop is in the
tiles and the merge. The top builds a low-skew trunk from the pin to a tap
near the centre of the quad and an H from there to the five partition clock
pins, which are placed on the edges that face the tap. The H is balanced
against each partition's internal latency, and the top's own flops are
delayed to match.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Budget
   * - Clock pin to partition clock pins (top)
     - 250 ps
   * - Partition clock pin to flops
     - 300 ps
   * - Margin
     - 45 ps
   * - Insertion, clock pin to any flop
     - at most 595 ps
   * - Skew between any two flops of the engine
     - at most 100 ps

The trunk runs on M6 and M7, and the clock wire RC of the flow is set to those
layers. A buffered trunk then costs about 0.55 ps/um at the slow corner, which
is about 180 ps for the 323 um from the pin to the merge's clock pin on the
first estimate's outline. With the platform's default clock wire RC the trunk
alone would take about 290 ps, over the top's share. Insertion and skew across
the hierarchy are measured by the project's own script on the top's clock
tree.

The routed partitions need about 200 to 240 ps from their pins, well inside
their 300 ps, so the top balances to a target of 565 ps rather than to the
budget split. The tree builder would put the partitions on a tree of their
own and delay every register of the top to their latency. Instead, the
partitions' and the activation banks' clock pins are held off the tree while
it is built for the top's registers and clock gates. Each of them is then
driven by a buffer at its pins, fed from the net ahead of the clock gates
whose arrival leaves room for its own latency (the partition's view plus
20 ps, and a lead of 30 ps for a bank). Where every register below a net is
early by more than a buffer, a buffer is placed ahead of that net's loads, the
highest such net first, and leaf nets are then brought into a window of 40 ps
below the target. The tree's nets are routed on M6 and M7 as estimated.

Hold between the top's own registers is set less by their skew than by the
5% derates on the parts of their clock paths that they do not share. With one
tree over every register of the top, its root stood in the middle of the quad,
two registers of the west band shared only its first levels, and about 350 ps
of each path at the slow corner was derated apart. The registers of the west
band therefore hang from a root buffer of their own (``CLOCK_REGIONS``). The
band's tree is built under a clock of its own, which is removed after the
tree, so that the tree builder does not hold the band's root back to the rest
of the tree. The root is then fed like a partition, for the mean latency of
its registers, and the delay that brings the band to the target goes in ahead
of its root, where all its registers share it. The strips' and the drain
band's registers stay on the tree of the clock pin, from which the partitions
and the band's root are fed. A root of its own for the drain band as well,
balanced at the slow corner, trailed the west band's by over 100 ps at the
fast corner and missed hold between the two (run ssa_top-route-5). Before the
tree is built, each clock gate moves to the middle of the registers that it
clocks: the placer, which sees no clock net, had drawn the drain port's gates
about 75 um south of their registers. The tree's root nets take no rule of
wider wires: in the banks' logic room a gated tree's root with such a rule
drew more demand than the tracks could take, and global routing stopped
(run ssa_top-route-6).

The estimate is not close enough for the limit. On the first routed top the
registers arrived about 25 ps earlier than estimated, except in the drain
band, whose long leaf nets arrived up to 45 ps later, so the skew across the
hierarchy came to 122.9 ps. The routed top is therefore changed once more on
its extracted parasitics (``flow/scripts/top_eco.tcl``). The top's clock
gates are first swapped from the RTL's RVT cell to its SLVT twin, which has
the same layout and takes about 30 ps less at SS. Every register leaf,
partition and bank is then given its range of arrival, a partition from its
view's earliest and latest paths. Groups later than 560 ps lose the balancing
buffers above them, from the leaf up, and groups earlier than 480 ps gain
buffers on their own net while they stay under 560 ps. A register clock pin
over 56 ps of slew at SS is split off its leaf behind a clock buffer halfway
from the leaf's driver, since sign-off holds clock pins to 60 ps at the
typical corner, which the change does not time (run ssa_top-route-7). Hold,
setup and signal slew are then repaired on the same parasitics, and the
changed nets are routed again.
The change then runs a second time on the extraction of its own result: the
new wires add coupling to nets that the first pass left alone, and raised the
slew at one merge input from 217 to 345 ps on an unchanged route (run
ssa_top-route-6).

Power
-----

Static IR drop is limited to 3% of the supply on each rail. Because the drops
of the levels add, the limit is shared as 1.0% inside each partition,
measured from its M6 supply pins, and 2.0% in the top, from the M9 source
points to the cells and partition pins. Every SRAM macro is assumed to draw
4 mW, which is 12 mW per tile, 32 mW in the merge, 16 mW in the top and
96 mW for the 24 macros. The power of the logic comes from the activity of
the testbench's workload run.

Each partition carries its own grid up to M6. The top joins the partitions'
M6 supply pins from M7 and carries a mesh on M8 and M9. The merge draws about
6 W/mm2, about twice the engine's mean, and the bumps reach it through M8
across and M9 along. Both layers therefore carry 2 um straps 1 um apart (M8's
widest, and its spacing for that width), a pair every 6 um, and M7 carries
0.544 um pairs every 5.4 um, which leaves four fifths of its tracks to the
signals that cross the partitions. The top is fed at M9
source points on an assumed bump pitch of 50 um per rail, which chip
integration must confirm. Each bump is taken as a 16 um pad that joins the M9
straps of its rail beneath it, and the VSS bumps sit half a pitch from the VDD
bumps in both directions. Feeding every strap would hide the drop.

Threshold voltage
-----------------

SLVT cells may make up at most 35% of the cells at each level, counted for
the tile, the merge and the top separately. LVT is the main flavour and gives
the flops and clock buffers. RVT and SLVT cells are used where timing allows
or needs them. The share is reported for each level by the project's own
script, which fails above 35%.

Final RTL drop
--------------

The final RTL drop (revision 2) adds asymmetric UINT8 activations. A per-layer
zero point is subtracted from every activation at each tile's row inputs,
ahead of the row input register, and every PE multiplies the 9-bit signed
difference by its INT8 weight. This adds about 8% to the tile logic, which
the tile's 54% utilization already covers. The merge's RTL does not change,
and its base build serves both revisions. Outlines, pins, clocks, the number
of scan chains and the latency of every level stay as in the base. The ``ID``
register gives the revision in bits 15:8, from ``REVISION`` in ``ssa_pkg``.

The drop is a patch that the build applies to a copy of the base RTL and
builds with the same scripts into the same outlines and pin placement. It has
its own sign-off configurations with the same limits. Both revisions are
delivered, because the drop waits on the approval of its quantization flow.

Activation modes
^^^^^^^^^^^^^^^^

Two registers of the core domain, ``ACT_MODE`` and ``ZERO_POINT``, select how
an activation byte a is read (the interface specification, section
Registers). Together they form the activation setting of a pass. The base
has neither register and reads every activation as INT8.

.. list-table::
   :header-rows: 1
   :widths: 14 22 40 24

   * - ``ACT_MODE``
     - Activation byte a
     - Row input x
     - Range of x
   * - 0
     - INT8
     - a sign-extended. ``ZERO_POINT`` is ignored.
     - −128 to 127
   * - 1
     - UINT8
     - a − ``ZERO_POINT``, both taken as unsigned (0 to 255)
     - −255 to 255

Mode 0 thus gives the base's results bit for bit, whatever zero point is held.
In mode 1 the byte 0x80 is +128 with a zero point of 0, and 0xC8 is +200.

The setting is captured in the cycle in which a ``START`` is accepted and
queued, and it belongs to that pass alone. A write to ``ACT_MODE`` or
``ZERO_POINT`` therefore takes effect at the next ``START`` written after it,
and it never changes a pass that is pending or running. Software writes the
setting of a layer before the ``START`` of its first pass. It can do so as
soon as the ``START`` of the previous layer's last pass has been
acknowledged, even while that pass still waits for its inputs. A ``START``
that is dropped as command overrun captures nothing. The outcome wherever
these registers meet a pass, a drain, a queued start, a load or a reset is
given in the interface specification, section Where requests meet.

Tile register
^^^^^^^^^^^^^

Each tile holds one copy of the setting in its tile register, at write bus
address 0x280 (the partition specification, section Tile register and row
inputs). It is 9 flops with the synchronous reset ``rst``, on the tile's scan
chains, and the row inputs use no other value. The top writes the captured
setting of a pass to all four tiles in the same cycle, once per pass. With
the pass beginning in cycle B, the top's write bus registers take the write
in B+1, it is on the tiles' pins in B+2 and the tile registers hold it from
B+4. The pass's first activation bank read comes in B+35, after the prefetch
step, and a pass begins only after the previous one has ended, which is after
its last sample's accumulator write. So no sample of the previous pass is
between a bank read and a tile's row input register at the write. Every sample of a pass
is therefore computed with the setting of its own ``START``, and a value left
in a tile by an earlier pass or by a scan shift never reaches a product.

In the cycle of the tile register write the load unpack issues no weight or
map write to any tile. A beat that is being written waits for one cycle in
the tile's beat register, no beat is lost, and ``ld_ready`` can fall for that
cycle. The RTL asserts that no tile register write arrives while any sample
is between the bank read and a row input register, and that the setting
written equals the pass's captured setting.

A core reset returns ``ACT_MODE``, ``ZERO_POINT``, the setting of a pending
start and every tile's copy to zero, which is mode 0, and software writes the
registers again before the next layer. A ``cfg_clk`` reset alone leaves them
as they are, because they are in the core domain.

Row input and product widths
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The row input value x is the activation byte plus a 9-bit addend that the
tile forms from its register: zero in mode 0, and minus the zero point
modulo 512 in mode 1. In mode 0 bit 8 of x is the byte's sign, and no carry
arises. The largest magnitudes at every stage are listed below for ROWS = 8.

.. list-table::
   :header-rows: 1
   :widths: 26 22 30 22

   * - Value
     - Width (signed)
     - Largest magnitude
     - Held in
   * - Row input x
     - 9 bits
     - 255
     - Row input register
   * - Weight
     - 8 bits
     - 128
     - Weight registers (Booth digits)
   * - Product
     - 17 bits
     - 255 x 128 = 32,640
     - Product register
   * - Partial sum of 8 rows
     - 20 bits (19 needed)
     - 8 x 32,640 = 261,120
     - Partial sum chain, ``out_psum``
   * - Lane sum of four tiles
     - 22 bits in the merge
     - 4 x 261,120 = 1,044,480
     - Merge four-input add
   * - Result
     - 32 bits
     - wraps modulo 2\ :sup:`32`
     - Accumulators

The tile pins, the merge and its accumulate are therefore the same in both
revisions, and the accumulators wrap on overflow as in the base.

Row input timing
^^^^^^^^^^^^^^^^

The add adds no cycle, so the latency stays 20 cycles (21 for odd lanes).
The ``act_`` port budget leaves 228 ps inside the tile (the constraints,
section Port budgets), and a whole 9-bit subtract ahead of the row input
register took about 260 ps there, with its mode multiplexers. The drop's
first placed tile missed setup on these paths by 60.0 ps, and with the add
split by the register after two carry levels the routed tile still missed by
4.4 ps, as hold buffers on the pins' nets took 60 ps (run record
ssa_tile_drop-route-1). Rows 1 to 7 therefore register the byte at the pins,
as the base does, and add in their first skew stage, which has most of the
period to spare. Row 0 has no skew stage. Its add is split by its row input
register after the bit terms and the first level of a Sklansky carry tree,
and the other two levels and the sum bits come after the register, in the
product stage. ``act_data`` reaches logic before a register only in row 0,
which is the one written exception to the partition rule that every input
is registered before any logic. The budget of the pins does not change.

Product stage
^^^^^^^^^^^^^

The drop's 17-bit product adds about 20 ps to the product stage, and the
routed base tile has a worst setup slack of 38.1 ps (run ssa_tile-route-3),
below the 50 ps at which the plan would keep the product in carry-save form.
That form no longer fits the frozen tile core. Its 544 flops (198 um2) on top
of the placed base's 3,709 um2 and the drop's further 230 um2 or so would
fill 55.9% of the 7,404 um2 core, over the 54% planned. Wherever the drop's
placed tile leaves the product stage less than 50 ps, the stage is therefore
closed with faster cells on its own paths rather than in carry-save form.
SLVT cells may be used there within the tile's 35% share, of which the base
uses 0.3%.

The trial of the drop's PE in the run record of the PE budget (533 cells
against 532) covered the PE alone, without the row input register's path in
the tile, and is no measure of the drop. The drop's synthesis of the tile
replaces it. The drop's tile is judged at placement and again routed, on the
slow-corner slack of the product stage, on the floorplan check's utilization
and on its SLVT share.
