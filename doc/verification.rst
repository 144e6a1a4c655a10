Verification
============

The top-level testbench ``ssa_top_tb`` (``tb/ssa_top_tb.sv`` with the package
``tb/ssa_bench_pkg.sv``) checks the engine at the ports of ``ssa_top`` and
nowhere else. It is written from the Interface page, with the latency budget
of the Partitions page, the Specification and the Design review, and it never
looks inside the design. The data of every pass come from the case
files of the reference model, and every result that leaves the drain port is
compared with the model's. A run plays the test that ``+test=NAME`` selects,
or several tests in turn when the names are separated by commas
(``+test=stream,bank_hold``). Both resets are asserted between two tests, as at
the start of a run, and the bench's own records and settings start afresh.
Each test must end within 150 us of simulated time or the watchdog fails the
run. A run ends with ``BENCH PASS`` or with ``BENCH FAIL`` lines that name the
failed check, the time and the ``core_clk`` cycle.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Function
   * - Clocks and resets
     - ``core_clk`` with the period of ``+period_ns`` (0.943 ns by default)
       and ``cfg_clk`` at 8 ns, started 2.3 ns later so that its edges drift
       across ``core_clk``. Resets are asserted at any time and released on
       the falling edge of their own clock.
   * - Load driver
     - Sends queued beats on ``ld_valid``, ``ld_tag`` and ``ld_data`` and
       holds each one until it is taken. It can insert random gaps and drive
       random values while ``ld_valid`` is low.
   * - Drain monitor
     - Compares every beat taken from the drain port with the expected drain
       and drives ``dr_ready``, always high or random, in one test with a
       stall before each of the last beats of a drain, and in another low
       for a set time once a given number of beats has been taken.
   * - Register master
     - Runs the four-phase handshake on ``cfg_clk``. It raises ``cfg_req`` in
       the first cycle in which it sees ``cfg_ack`` low and, in some tests,
       drives random address and data while ``cfg_req`` is low.
   * - Port monitors
     - The checks of the next section, active in every run.
   * - Pass sequencer
     - Plays the passes of a case: loads their beats, writes ``START`` and
       ``DRAIN``, polls ``STATUS`` and ``COUNT``, and checks ``PASS_CYCLES``
       and ``ERROR`` at the end of each pass.

Inputs change on the falling edge of their clock and outputs are sampled on
the rising edge. A transfer happens at the rising edge at which valid and
ready are both high, and the cycles after a reset release are counted by these
edges: the first rising edge that samples ``core_rst_n`` high is the first.

Case files
----------

The bench reads the cases of the reference model from ``tests/cases/NAME/``
(``+cases=DIR`` names another folder) with ``$readmemh``. The formats and
sizes are those of the reference model's page. A case is refused, and the run
fails, when its files are missing, when their line counts disagree with
``passes.hex``, or when a pass does not commit the buffer with which each
tile must start it.

The bench keeps its own next-buffer pointer for every tile: A after a core
reset, then the buffer after the last one the tile used. A tile whose count
exceeds its first buffer's a(4) ends on its other buffer and so starts the
next pass on the same first buffer. A count of zero moves the pointer like
any pass that stays in one buffer. When a run replays a pass after others,
the buffer bit of its weight, map and segment beats is turned over where the
pointer differs from the one the case was written for, which leaves the
results unchanged.

Port checks
-----------

These checks run in every test, from the moment the first reset has acted.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Rule
   * - Drain data
     - Every beat taken equals the expected beat of the running drain, in the
       order of the drain format. A beat with no drain ordered fails.
   * - ``dr_last``
     - High on beat 511 of a drain and on no other beat.
   * - Drain hold
     - While ``dr_ready`` is low, ``dr_valid``, ``dr_data`` and ``dr_last``
       keep their values until the beat is taken.
   * - Core reset
     - ``ld_ready`` and ``dr_valid`` are low at every rising edge from the
       third after the fall of ``core_rst_n`` through the fourth after its
       release. A beat offered across the release is taken at the fifth
       edge. A load beat taken at the first or second edge after the fall
       is sent again, and drain beats from the fall on are not compared.
   * - Output edges
     - ``ld_ready``, ``dr_valid``, ``dr_last`` and ``dr_data`` change only at
       a rising edge of ``core_clk``, and ``cfg_ack`` and ``cfg_rdata`` only
       at a rising edge of ``cfg_clk``, also when a reset falls between
       edges.
   * - Load rate
     - A beat that follows eight beats taken on consecutive edges, round
       robin over the four tiles, is taken on the edge after the last one.
       Beats whose target the running pass may hold closed are exempt, and a
       beat of a preloaded pass may lose one cycle within eight beats of a
       map beat, which the top holds for a cycle when it meets the tile's
       prefetch read.
   * - Acknowledge
     - ``cfg_ack`` rises only while a request is open, once per request, and
       falls only after ``cfg_req`` has fallen or a ``cfg_clk`` reset.
   * - Read data
     - ``cfg_rdata`` changes only while a read waits for its acknowledge, so
       it holds from the acknowledge of one read to the next.
   * - ``cfg_clk`` reset
     - ``cfg_ack`` is low from the third ``cfg_clk`` edge after
       ``cfg_rst_n`` falls until its release, and at that third edge if the
       release comes earlier.

At the end of each pass the sequencer reads ``PASS_CYCLES`` and ``ERROR``.
The block steps must equal the largest block count of the pass, unless a
second buffer was committed too late to be sure of its prefetch (its last
beat was taken more than 900 cycles after the earliest possible begin), in
which case they may exceed it. The cycles must be 32 for each block step,
idle steps included, plus 32 for the start step plus 25. They must also lie
within the bench's own count of the pass, taken from the polls that first saw
the start taken and the pass ended. ``ERROR`` must equal the value of the
case file.

A tile that crossed to its second buffer must reopen its first buffer once it
has read the last block there, so when the next pass loads that buffer ahead
of its activation beats, the commit beat must be taken before the running
pass ends. ``STATUS`` polls must show every activation bank committed while a
pass runs, no error bit where the case expects none, no clear sweep more than
135 cycles after a release, and the first buffer of a tile that takes no block
from it (a count of zero, or a(4) of zero with every block in the other
buffer) open again in polls that begin two block steps after the poll that saw
its pass begin.

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Test
     - Case
     - What it does and checks
   * - workload
     - workload
     - Four passes in two layers with a drain at each layer's end. Each
       pass's beats are loaded while the pass before it runs and its start
       is written ahead. Prints the figures (below) and gives the activity
       for power.
   * - dense_steps
     - dense_steps
     - One pass of 32 dense blocks per tile with different weights and maps
       in every block, start written before the loads, every result checked
       (R1).
   * - sparse_preload
     - sparse_preload
     - Two sparse passes with unequal counts, one of them zero. The second
       pass is loaded into the other buffers while the first runs. The
       commit beat of the largest tile's buffer is held back until the first
       drain has ended, long after its start was written. ``STATUS`` must
       then show the start pending, no pass running and that buffer not
       committed (R2).
   * - stream
     - stream
     - Two passes in which tiles cross to their second buffer. In the last
       such pass the commit beat of the largest crossing tile's second
       buffer is held until 1,100 cycles after the pass was seen to begin,
       past the prefetch decision of its step 31. ``STATUS`` must show the
       pass running, ``PASS_CYCLES`` must count the idle steps that the
       release time gives (at least one, from the step of block 31 to the
       commit, with the uncertainty of the begin), and the results are
       exact.
   * - accumulate
     - accumulate
     - One layer over four accumulating passes and one drain, each pass
       loaded while the one before runs (R3).
   * - core_reset
     - small
     - A core reset in the middle of a pass, with the same pass's beats
       waiting behind it, then a full pass and drain. A second reset in the
       middle of a drain, with load beats flowing, then a full pass and
       drain. The reset points are drawn at random from ``+seed``. After
       each reset, a load beat is offered from the reset on, ``STATUS``
       shows the sweep and nothing else pending, ``COUNT``, ``ERROR`` and
       ``SCRATCH`` are zero, and the sweep ends 132 cycles after the
       release. Both full drains show that the sweep cleared every
       result (R4).
   * - cfg_reset
     - small
     - A core reset at four phases of a ``SCRATCH`` write and read: request
       raised (the access waits and is served after the reset), request in
       flight (either outcome), acknowledge seen with the request held past
       the reset (the access stands acknowledged and its effect is lost),
       and request lowered. Then ``cfg_clk`` resets while a pass and its
       drain run: before the acknowledge (either outcome), with the
       acknowledge high, after the request fell, and with a request held
       during the reset, which must never be taken. Every reset is followed
       by an access in the first ``cfg_clk`` cycle after its release. The
       pass and its drain must be exact (R5).
   * - reset_timing
     - small
     - Resets that fall at chosen points. First ``cfg_clk`` resets 5 ps
       before one of the first four ``core_clk`` edges after a ``SCRATCH``
       write is sampled, with the request dropped, and ``SCRATCH`` must read
       the old or the new value. Then a ``START`` whose request is held high
       through a ``cfg_clk`` reset of two cycles that falls 1 to 6 cycles after
       the request was raised. No ``cfg_ack`` may follow for 16 cycles, the
       command overrun bit must stay clear, and an acknowledged start must be
       pending. At least one point must find the start pending without an
       acknowledge (R15). Then six core resets 5 ps before an edge, 5 ps
       after one and in mid-cycle, held to the next falling edge or one cycle
       longer, while load beats are offered and a drain runs, with the checks
       of the core_reset test after each. A last pass and drain must be exact
       (R14).
   * - backpressure
     - sparse_preload
     - The sparse_preload passes with 30% random gaps on ``ld_valid``,
       ``dr_ready`` high 55% of the time, and random values on idle load and
       register inputs. Before each of the last 24 beats of a drain,
       ``dr_ready`` is low for six cycles, so the engine holds its last beats
       unread for several cycles. Every drain must still end with beat 511.
   * - breach
     - breach
     - A pack with a lane conflict and a slot conflict, then a pack with a
       lane conflict on every lane in every tile. Results and ``ERROR`` as
       the model gives them, the ``STATUS`` error bit, then ``ERROR`` cleared
       bit by bit by writes of 1 and kept by writes of 0. Then the second pass
       is loaded eight times with ``START`` written ahead, and each time
       ``core_rst_n`` is low for one cycle, 192 + 4k cycles (k = 0 to 7) after
       its last load beat was taken. These points cover every phase of a
       block step. After each reset the checks of the core_reset test apply,
       ``ERROR`` included, since no conflict that the reset interrupted may be
       reported. A last load runs the pass to its drain, with exact results
       and ``ERROR`` at the lane conflict bit alone.
   * - registers
     - small
     - ``ID``, reserved addresses (including aliases of ``SCRATCH`` in the
       upper address bits), writes to read-only registers, ``ZERO_POINT``
       and ``ACT_MODE`` in the base, ``SCRATCH`` with address bits 1:0 set,
       command overrun of ``START`` and ``DRAIN``, ``STATUS`` after each
       commit of a pass loaded one target at a time, the next-buffer bits
       after a pass and after a core reset, and ``START`` with ``DRAIN`` in
       one write, which must run the pass before the drain. The beats of one
       target are sent back to back, so the last one must be taken within
       the write cycles of all of them, plus 2, from the cycle in which the
       first is offered (four cycles for a weight or map beat, two for an
       activation beat, one for a segment beat).
   * - sparse_fields
     - sparse_fields
     - One pass whose blocks each hold two valid columns and two invalid
       fields with nonzero weights, random slots and every lane. Tile 3
       takes all its blocks from its second buffer, whose commit beat is
       held until 400 cycles after the pass was seen to begin. ``PASS_CYCLES``
       must count the idle steps from the first step to that commit, with the
       uncertainty of the begin, and tile 3's first buffer must be open again
       while the array waits. The results and ``ERROR`` must be those of the
       model, which ignores invalid fields.
   * - late_crossing
     - late_crossing
     - One pass in which tiles 0 and 1 cross at 40 blocks, with ``START``
       written before the loads. Tile 0's second buffer is committed after
       the activations, and tile 1's is held until 16 cycles after the step
       of block 31 starts, counted from the poll that saw the start taken.
       Tile 0's commit must come before the step of block 31.
       ``PASS_CYCLES`` must count at least one idle step, no more than the
       commit time gives from the last activation commit on, and at most
       seven, which the case's slot clashes cover. The results and ``ERROR``
       are those of the model, which hold only while block 32 of both tiles
       runs in one step (R13).
   * - bank_hold
     - stream
     - Pass 1's beats are sent while pass 0 runs, its ``START`` written
       after pass 0's ``DRAIN``. An activation beat of pass 1 and tile 0's
       segment beat for the buffer that pass 0 has reopened must be taken
       before pass 0 ends, and no commit beat of an activation bank. Then
       pass 0 runs again with its ``START`` written before its activation
       beats, and pass 1 with its ``START`` written before tile 0's segment
       beat. While each start waits, ``STATUS`` must show it pending, no
       pass running and the commits sent so far. Every pass must run its own
       block count and drain exact results (R16).
   * - drain_order
     - command_order
     - ``DRAIN`` and then ``START`` are written while pass 0 runs. The
       receiver holds ``dr_ready`` low for 300 cycles with ten beats left,
       and again with the last beat waiting, while pass 1's inputs are
       committed. ``STATUS`` must show the start pending and no pass running
       in both stalls. ``START`` and then ``DRAIN`` are written while pass 1
       runs, and pass 2's activation beats are held until 400 cycles after
       pass 1 ends. Until then ``STATUS`` must show both pending and no
       drain beat may appear. The first drain must equal pass 0 alone and
       the second the sum of passes 1 and 2 (R17).

The 22-cycle bound from activation bank read to accumulator write is not
measured at the ports. Each level asserts its own part of the latency budget
in its RTL, and those assertions run in every run of this bench, since a
failed assertion fails the run.

Final RTL drop
--------------

The drop's bench expects revision 2 in ``ID``. Every base test runs in mode 0: it writes
``ZERO_POINT`` = 255 and ``ACT_MODE`` = 0 after its first reset (the registers test aside), so
the base's results also show that mode 0 ignores the zero point. After every core reset that
the base tests check, ``ZERO_POINT`` and ``ACT_MODE`` must read zero. The pass sequencer writes
a pass's setting before its ``START`` where the case has ``modes.hex``, and only the registers
that change. With a preloaded pass that write falls while the pass before it runs.

.. list-table::
   :header-rows: 1

   * - Test
     - Case
     - What it does and checks
   * - zero_point_layers
     - zero_point_layers
     - D1. P2's weight beats follow P1's at once, so they stream over the four tiles when P1 begins and its setting goes to the tiles. P2's ``START`` is queued while P1 runs. Layer B's setting is written from step 10 of P2 on (and read back while P2 runs), layer A's ``DRAIN`` and layer B's first ``START`` follow, and a stray setting (other mode, other zero point) is written while that ``START`` waits behind the drain. Layer B's second ``START`` is queued while its first pass runs. Both drains against the model, ``PASS_CYCLES`` and ``ERROR`` after every pass.
   * - base_after_uint8
     - uint8_layer and every base case
     - D2. For each of the ten base cases, a UINT8 pass at zero point 255 with ``ACT_MODE`` = 0 written while it runs, then the base case in mode 0 with the zero point of 255 left in place. Every drain bit for bit equal to the base case's ``drain.hex``, ``ERROR`` as the case gives it. Each base case's ``START`` follows its last beat, and each gets the watchdog's 150 us.
   * - uint8_corners
     - uint8_corners
     - The four corner passes, each written while the one before runs.
   * - zero_point_sweep
     - zero_point_sweep
     - The four dense passes, preloaded.
   * - uint8_accumulate
     - uint8_accumulate
     - The UINT8 layer, each pass loaded while the one before runs.
   * - layer_modes
     - layer_modes
     - The four layers, preloaded, so each layer's setting is written while the last pass of the layer before runs.
   * - setting_writes
     - setting_writes
     - Field widths (``ZERO_POINT`` bits 7:0, ``ACT_MODE`` bit 0), address bits 1:0 ignored, aliases at 0x420 and 0x824 read zero and change nothing. Pass 1's setting written during pass 0 (both fields differ). During pass 1's drain, held at beat 200 by ``dr_ready`` low for 800 cycles, pass 2's setting and ``START`` are written before its beats, then a new ``ZERO_POINT`` and a second ``START``, dropped as command overrun (``ERROR`` bit 2, start still pending, drain still at beat 200). Pass 2 keeps its setting and pass 3 takes the new zero point.
   * - setting_resets
     - setting_resets
     - A ``ZERO_POINT`` write raised during a core reset is served after it. ``ZERO_POINT`` written in the first cfg_clk cycle after a core reset alone (``ACT_MODE`` reads 0). A ``ZERO_POINT`` write cut by a cfg reset before its acknowledge reads back old or new. ``ZERO_POINT`` written in the first cycle after a cfg reset alone (``ACT_MODE`` unchanged). A cfg reset alone in mid-pass: the pass exact, both registers unchanged, the next pass runs with them unwritten. A core reset alone in mid-pass: both registers read zero, and the next pass, with no write, runs in mode 0.

Load rate: in the drop the top holds the tiles' weight and map writes in the cycle after a pass
begins, when it writes the pass's setting to the tiles. The bench cannot see that cycle, so
after each START written it accepts one lost cycle of a beat that follows a weight or map beat
in the round robin, once. The log names the cycle where it was used.

The workload run fails if cycles_per_block exceeds 32.

Not checked by the drop bench: the exact cycle of the tile register write (asserted in the
RTL), the tile copies after a scan shift, a setting write during the clear sweep other than
the first write after a core reset (which falls inside the sweep), and ROWS below 8.

Figures
-------

The workload run prints these lines. Sign-off reads ``cycles_per_block`` as
the figure ``bench_cycles_per_block``, which the specification bounds at 32.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Figure
     - Definition
   * - ``cycles_per_block``
     - The difference of the ``PASS_CYCLES`` values of the two passes with
       the most and the fewest blocks, over the difference of their block
       counts.
   * - ``pass_start_cycles``
     - ``PASS_CYCLES`` less 32 cycles per block step, the mean over the
       passes (the start step, the pipeline and the report of the end).
   * - ``drain_cycles``
     - From the first ``dr_valid`` of a drain to its last beat, the mean.
   * - ``activation_reload_cycles``
     - The span of a preloaded pass's activation beats from the end of
       their wait for the running pass, the mean.
   * - ``sustained_cycles_per_block``
     - From the first load beat to the last drain beat, over the sum of the
       passes' block counts.

The bench cross-checks the rate with its own cycle count. For every pass whose
start waits only for its last load beat and whose drain is queued behind it,
the cycles from that beat to the drain's first beat are counted. Two such
passes of different block counts must differ by as many cycles as their
``PASS_CYCLES`` do, within 2.

Readings of the specification
-----------------------------

Where the specification leaves a choice, the bench takes these readings.

- Cycles after a change of a reset pin are counted by rising edges from the
  bench's own change, so ``ld_ready`` is low at the first four edges after
  the release and a beat is taken at the fifth. The bench changes the pins at
  least 5 ps away from an edge, where the count is exact in simulation. A core
  reset that would fall in the time step of a ``core_clk`` edge is moved 10 ps
  later, because the order of the two is not defined there.
- ``cfg_rdata`` may change while a read waits for its acknowledge. The
  specification holds it until the next read is acknowledged, and the plan
  crosses it as a qualified signal, so its change can show before the
  acknowledge does.
- ``ERROR`` in the case files is the register's value after the pass, so it
  accumulates over the passes of a case until it is cleared.
- The interface gives ``core_rst_n`` no shortest width, so a reset that holds
  it low for one ``core_clk`` cycle, or for less with no rising edge in it, is
  legal and must have the full effect of a longer one.
- A first buffer with a(4) = 0 and a count above zero is legal. The tile
  reads no block from it, so it is reopened once the pass has started, as a
  buffer with a count of zero is, and the second buffer is needed from the
  first step.
- Beats for one tile sent back to back run at the rate of the memory they
  write. The bench allows two cycles beyond the write cycles of all of them
  for the start of the port's pipeline.
- A commit beat whose target is open, sent when no other beat waits, takes
  effect within eight cycles of being taken. The late_crossing test uses this
  for the largest number of idle steps that it accepts.

Not checked
-----------

- The latency inside the engine and the 22-cycle bound (asserted in the RTL).
- That a start waits for the clear sweep: every pass needs at least 256 load
  beats after a reset, which take longer than the sweep.
- Unknown values. Verilator has two states, so a control output that is
  unknown after reset is left to the four-state Icarus simulation.
- Metastability. A reset or request that changes inside a setup window
  resolves cleanly in simulation, so the structure that contains it is
  checked by ``scripts/reset_structure.py`` instead. Every asynchronously
  cleared flop of the design must reach only the first of two plain flops
  in a row, the reset pins only asynchronous clears, and each reset pin
  must be caught by one synchronizer in each clock. The outcomes of a core
  reset pulse whose fall meets a setup window are forced in the reset pulse
  bench below, which is the only bench that looks inside the design.
- The first edges after power-up. Registers start at random, and the reset
  reaches the logic on the third edge, so the RTL checks wait for a flag that
  the first reset sets. Sign-off's gate-level runs start from random states.
- Scan and ``ROWS`` below 8. In the base, ``ZERO_POINT`` and ``ACT_MODE``
  must read zero, which the registers test checks. Their function in the
  final RTL drop is tested by the drop's bench (section Final RTL drop).
- The wrap of the ``COUNT`` fields.
- The exact cycle in which ``STATUS`` fields change, beyond the polls above.

Reset pulse
-----------

``tb/reset/ssa_reset_pulse_tb.sv`` drives a ``core_rst_n`` pulse of 200 ps,
with no rising edge in it, in the middle of a drain with ``dr_ready`` high.
No drain beat may be taken from the fourth ``core_clk`` edge after the fall
until a later ``DRAIN``, the core must be in reset for two cycles at least,
and the next ``DRAIN`` must give 512 beats with ``dr_last`` on the last.
``scripts/reset_pulse.sh`` (``make reset-pulse``) runs it under Icarus three
times:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Force
   * - ``plain``
     - None.
   * - ``merge_late``
     - The merge's reset is held one cycle behind its place, as a second
       synchronizer of ``core_rst_n`` that resolved the pulse a cycle later
       would leave it.
   * - ``single_cycle``
     - The first plain flop of the core synchronizer misses the fall at the
       first edge, which leaves the synchronizer's output high for one cycle.

On the RTL that had a second synchronizer for the drain port, both forced
runs let a beat of the abandoned drain leave at the sixth edge after the
pulse, and ``single_cycle`` also held the core in reset for one cycle.

Mutants
-------

The sign-off tool's mutant check runs this bench against mutants of the RTL
drawn at each level. The tool sets aside mutants that show only in scan mode,
which every run keeps off with ``scan_en`` at 0, and, where its analysis
finishes, those that change only a memory's idle pins or add reads that
nothing uses. The mutants below survive. All but top mutant 23 change no
port of ``ssa_top`` under any legal input. Their numbers are those of the
current draw, which stays as long as the RTL does.

.. list-table::
   :header-rows: 1
   :widths: 8 8 30 54

   * - Level
     - Mutant
     - Change
     - Why no port shows it
   * - tile
     - 3
     - ``out_first`` inverted
     - The merge does not read a tile's ``out_first``.
   * - tile
     - 4
     - Test pin of the next-map clock gate inverted, so the register loads
       in every cycle
     - The map memory's read data changes only at a prefetch read, and no
       other read comes between a prefetch and the swap that takes the
       register's value.
   * - tile
     - 91
     - ``buffer_read`` set in every cycle without a prefetch
     - The rows of the current block are read again and again into the
       shadow registers, which keep the same values. Only a write into that
       block's buffer can make a read return stale data, and it comes 34
       cycles after the tile takes the prefetch at the earliest, when every
       row that has yet to swap has had its last reload before the swap.
   * - tile
     - 96
     - ``out_last`` high on every valid sample
     - Every tile sees every step, idle or not, so the merge reports a pass
       end after sample 31 of each step. The sequencer takes it only once
       the feed has stopped, and the report of an earlier step arrives 23
       cycles after its sample 31 was fed, while the next step is fed.
   * - tile
     - 103
     - Map register of the output stage not cleared by reset
     - The register is loaded at sample 0 of every valid step before any
       sample of the step reads it, and its slot and lane fields count in the
       merge only with a valid bit.
   * - tile
     - 108
     - ``buffer_read`` inverted at every reader, its own hold path included
     - The register then toggles and reads the rows of the current block
       every other cycle, which leaves the same values for the reason given
       for mutant 91.
   * - top
     - 12
     - Accumulator bank 2 read in every cycle
     - The accumulate and drain paths take read data only in the cycle after
       a read that they requested, from that read.
   * - top
     - 19
     - Tile 0's ``out_last`` stuck high
     - The same pass-end reports as tile mutant 96, for the same reason.
   * - top
     - 23
     - The core reset synchronizer's output, delayed by one register, stuck
       high
     - The core reset loses the cycle that it holds after its first one. It
       differs only when the synchronizer's output is high for a single
       cycle, which needs a fall of ``core_rst_n`` in the setup window of
       its first plain flop, and no simulation from the ports gives that.
       The ``single_cycle`` run of the reset pulse bench forces that
       outcome and fails on this mutant (one cycle of core reset), but it
       looks inside the design, so the sign-off tool does not run it.
   * - top
     - 25
     - Tile 1's column map memory clocked on the falling edge of
       ``core_clk``
     - Every read and write happens half a cycle early with the same inputs.
       Read data is taken a full cycle after the read, and a write never
       shares a cycle with a read.

The drop's draws (the drop's configurations, same seed) leave the same kinds
and no others, under other numbers, since the patch moves the text: tile 2
(``out_first`` inverted), 4, 91, 97 (``out_last`` on every valid sample), 104
and 109 in the signoff run of ssa_tile_drop-route-1, and top 13 (bank 2 read
in every cycle), 20 (tile 0's ``out_last``), 24 (the delayed core reset stuck
high) and 26 (tile 1's column map memory on the falling edge); the merge's
draw leaves none. The patch does not change ``ssa_tile_output.sv``, the read and prefetch
logic of ``ssa_tile_control.sv``, the merge or the memory wrappers, so the
reasons above were read again for these units and stand; the one timing that
mutant 91's reason counts on, the earliest write into a block's buffer after
its prefetch, can only come later in the drop, whose top holds weight and map
writes one cycle more after each ``START``.

Running
-------

Sign-off runs the bench once for each entry of the bench's plusargs in
``design.json``, at most twelve runs in all, and the partitions' configurations
use the same entries. The tests are grouped as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Tests, in order
   * - ``+test=workload``
     - workload, alone so that its figures come from a run of its own
   * - ``+test=dense_steps``
     - dense_steps
   * - ``+test=sparse_preload``
     - sparse_preload
   * - ``+test=stream,bank_hold``
     - stream, bank_hold (both on the stream case)
   * - ``+test=accumulate,drain_order``
     - accumulate, drain_order
   * - ``+test=core_reset``
     - core_reset
   * - ``+test=cfg_reset,reset_timing``
     - cfg_reset, reset_timing
   * - ``+test=backpressure``
     - backpressure
   * - ``+test=breach``
     - breach
   * - ``+test=registers``
     - registers
   * - ``+test=sparse_fields,late_crossing``
     - sparse_fields, late_crossing

The eleven runs take 3 to 4 s together on one thread, against the 40 s that
``design.json`` allows.

``tb/run.sh`` builds the bench with Verilator under ``build/bench/`` (or the
folder that ``BENCH_BUILD`` names) and plays these runs, or those named on its
command line (``stream,bank_hold`` for one run of two tests), and prints one
line per run with its verdict. Each run's log is ``NAME.log`` in that folder.
``BENCH_ARGS``
adds plusargs: ``+trace`` prints every load beat taken, every register access
and the port values around each core reset, and ``+seed=N`` changes the
random gaps and reset points. A run that fails against the RTL is listed in
``tb/pending`` with the reason.
