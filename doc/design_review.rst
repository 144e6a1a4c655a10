Design review
=============

The architecture plan was reviewed before any design work, by reading only,
with the requirements and the plan as the sole input. The review worked
concrete cases through the plan step by step, recomputed its budgets, and
reported only faults that it could show with a failing case. The plan was then
fixed as the table states, and the specification describes the fixed design.
The last column names the testbench run (``+test=NAME``) or the flow run that
must show each fix. Their results are kept with the verification reference and
the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 33 10 30 22

   * - ID
     - Finding and failing case
     - Severity
     - Fix in the design
     - Covered by
   * - R1
     - The shadow swap ignored the row skew. Row r sees sample s in cycle
       s + r of a step, so a single swap at the boundary multiplies samples
       32 − r to 31 of row r by the next block's weights. 28 of the 256
       products of each column were wrong at every boundary, and the map
       fields switched 9 cycles early.
     - serious
     - The swap travels down the array with the skew, shadow row r is
       reloaded only after its own swap, and the map entry travels with the
       samples to the output register.
     - dense_steps
   * - R2
     - The sequencer could not find the end of a buffer or of a pass. Four
       segment starts give no end, so stale blocks ran. A buffer loaded for
       the next pass was taken by the current one, with no commit the idle
       steps never ended, and a commit in the last step raced the shadow
       prefetch.
     - serious
     - Five-entry segment table, pass block count per tile (0 to 64), pass
       end when every tile is past its count, crossing only with a count
       over 32 and decided at the start of the last block's step, commit
       closing the buffer, and a buffer committed for the next pass held
       for that pass.
     - sparse_preload, stream
   * - R3
     - ROWS below 8 dropped inputs. At ROWS = 6 a pass multiplied 96 of its
       128 inputs, and the rest were never used before the drain.
     - serious if ROWS < 8
     - A pass covers 16·ROWS inputs, a start adds onto the accumulators,
       and a larger layer runs as several passes.
     - accumulate, at the chosen ROWS, and the model's self-test at ROWS
       6, 7 and 8
   * - R4
     - The accumulators were never cleared after power-up or a core reset.
       The register files have no reset, and columns dropped at pack time
       are drained without ever being written (unknown values, or stale
       sums after a reset in mid-pass).
     - serious
     - A clear sweep after every core reset (128 cycles, all banks, full
       mask) holds any start until it ends and shows in ``STATUS``.
       Undrained results are lost by a core reset.
     - core_reset, and the four-state reset simulation
   * - R5
     - A short core reset in mid-handshake repeated a register access.
       The acknowledge fell while ``cfg_req`` was high, the core answered
       the held request again, and every later access took the previous
       one's acknowledge.
     - serious
     - The core side of the handshake is reset by ``cfg_rst_n``
       synchronized into ``core_clk``. A core reset only delays a request
       not yet taken, and an access taken before it is acknowledged with
       its effect lost.
     - cfg_reset
   * - R6
     - The 464 tile output bits could not cross the 12 um centre channel.
       At its east end they need 464 horizontal tracks, where M4 and M6
       give 437.
     - serious
     - Tile outputs on the tile's east edge, which stays east under MX.
       tile1 and tile3 feed the merge across the vertical channel, and only
       232 bits use the centre channel.
     - the top's trial placement and global route (no overflow in the
       channels)
   * - R7
     - The product stage does not fit 0.943 ns at the slow corner in RVT
       (about 1,061 ps by hand), leaves about 30 ps in LVT, and SLVT for
       every multiplier breaks the 35% limit. The drop's 17-bit product
       adds about 50 ps.
     - moderate, serious for the drop
     - The weight is Booth-recoded at shadow load, the stage is budgeted
       from a trial synthesis of both revisions' PE, and with less than
       50 ps of slack the product is kept in carry-save form. The tile is
       sized for that before its outline is frozen.
     - the PE budget trial, and the tile's placement run (WNS within 5% of
       the period, SLVT share)
   * - R8
     - The sustained rate across passes falls well short of 128 MACs a
       cycle, because the drain (512 beats) and the activation reload cannot
       overlap compute and a start through the 8 ns handshake adds about
       40 cycles.
     - moderate
     - The throughput figure applies within a pass, and the specification
       states the overhead of each pass. Drain is a command of its own,
       passes accumulate so a layer drains once, and a start can be written
       ahead.
     - workload (``FIGURE cycles_per_block`` and the printed overhead)
   * - R9
     - Loads sent tile by tile give the port 32 bits a cycle, since a weight
       beat holds a tile's 32-bit write bus for 4 cycles. A dense pass then
       needs 36 port cycles per 32-cycle step, and idle steps appear.
     - moderate
     - The top holds one beat per tile, and the specification states the
       interleaved order that keeps ``ld_ready`` high.
     - workload (no idle step, ``ld_ready`` high)
   * - R10
     - Utilization was quoted over the outline, but it is cells, taps and
       macros over the core. Once a core inset is taken the tile reaches 58
       to 61%.
     - moderate
     - The cores are sized first (tile at least 6,130 um2, merge at least
       9,090 um2) and the outline adds the inset.
     - the floorplan check on the tile's and the merge's placement runs
   * - R11
     - With the platform's default clock wire RC the trunk from the
       southwest pin costs about 290 ps, over the top's share of 250 ps.
     - moderate
     - The trunk runs on M6 and M7 with the clock wire RC set to those
       layers (about 180 ps).
     - the insertion and skew check on the top's clock tree run
   * - R12
     - The top's 2.0% share of the IR drop could not be judged without its
       feed points.
     - moderate
     - The top is fed at M9 source points on an assumed bump pitch of
       50 um per rail, stated as an assumption for chip integration.
     - the top's sign-off IR check with those source points
   * - R13
     - Found while the reference model was written, after the plan was
       fixed. Two tiles cross to their second buffers in the same step, and
       one of those buffers is committed late. If only that tile idled,
       block j of the two tiles would run in different steps, and a pack that
       keeps the slot rule between tiles would meet slot conflicts in the
       merge and lose results.
     - serious
     - While any tile waits for its second buffer, the whole array takes the
       idle step, so block j of every tile stays in one step.
     - late_crossing (tiles 0 and 1 cross, tile 1's second buffer
       committed after the decision, a pack whose results depend on the
       alignment), and stream
   * - R14
     - The reset synchronizers asserted asynchronously into logic with
       synchronous resets. With the core running and a register write in
       the request synchronizer, ``cfg_rst_n`` falls a few picoseconds
       before a ``core_clk`` edge. The synchronizer's output then changes
       inside the setup window of the request synchronizer's last flop,
       which can go metastable and feeds the register access directly, so
       a partial write or a false start follows. ``core_rst_n`` reached
       ``ld_ready`` and ``dr_valid``, and ``cfg_rst_n`` reached
       ``cfg_ack``, in the same way. Simulation shows a clean edge, and
       static timing has no launching clock for these paths.
     - serious
     - Each synchronizer clears only its two catch flops asynchronously and
       passes the reset through two more flops of its clock before any logic
       uses it. The ports fall on clock edges, from the third edge after the
       reset pin falls, as the interface states.
     - ``scripts/reset_structure.py``, the output edge check of every run,
       and reset_timing
   * - R15
     - A ``cfg_clk`` reset during a taken request repeated the write. The
       host writes ``START``, the core takes it, and ``cfg_rst_n`` pulses
       before the host has seen the acknowledge, so the host keeps
       ``cfg_req`` high. The reset emptied the request synchronizer, the
       held request was taken as a new one, and the start was written twice
       behind a single acknowledge.
     - serious
     - The request path has no reset, and after a ``cfg_clk`` reset the
       core takes no request until it has seen ``cfg_req`` low. An
       interrupted request is performed once or not at all and is never
       acknowledged, and the master must drop it and reissue it.
     - reset_timing (command overrun clear after a held ``START``)
   * - R16
     - Nothing in the plan kept a running pass's activations safe or held
       the next pass back from stale ones, and the banks hold one pass.
       Pass 2's activation beats sent during pass 1 would overwrite words
       that pass 1 still reads. A start written after pass 2's weights but
       before its activations would run on pass 1's. A segment beat with
       pass 2's count, sent during pass 1, would change pass 1's count.
     - serious
     - No change to the RTL, which already did the following. A committed
       bank is only read, its beats wait until the pass ends, and it is
       reopened then, so a start waits for the next activations. The count
       is read from the committed buffer when the pass begins. The
       specification states the last two points.
     - bank_hold
   * - R17
     - A start written ahead added into results that had not been drained.
       During pass 1 the host writes pass 2's ``START`` and only then
       ``DRAIN``, and pass 2 adds onto pass 1. A drain that held back only
       the next pass's first accumulator write would not help either, since
       that data is already in the 20-cycle pipeline, and with ``dr_ready``
       low over the last beats the words not yet read would take pass 2's
       sums.
     - serious
     - No change to the RTL, which already did the following. Commands run
       in the order in which they are written. A start waits until the
       drain has ended with its last beat taken, and a drain begins only
       after the pass's last accumulator write. The specification states
       that a ``DRAIN`` written before the next ``START`` drains a pass
       alone, and which runs first when both wait at a pass end.
     - drain_order, and the model's self-test of both orders

The review also checked the following and found them to hold:

* Partial sums need 19 bits in either revision, and 20 are carried.
* The planned latency is 20 cycles (21 for odd lanes), within the bound of 22.
* An accumulator word is touched again only 32 cycles later.
* The macro pins and areas agree with the kit's LEF.
* The load and drain budgets leave about 450 ps for about 100 um of wire.
* The load and drain port registers meet their budgets whatever the insertion
  delay. The budgets count from the mean clock arrival at the engine's port
  registers, and the chip clocks the partner registers at that latency, which
  the top's Liberty view gives. A reading that counts the budgets from the
  clock pin would find ``ld_ready`` 62 ps and the drain outputs 17 ps late
  at 550 ps of insertion. Each port register must instead sit within 30 ps
  of the mean arrival, which sign-off checks at every corner.
* The cell estimates add up to 4 x 23,000 + 19,000 + 10,000 = 121,000.

Review of the final RTL drop
----------------------------

The final RTL drop changes the tile's arithmetic and adds registers, so it
was reviewed in the same way before it was designed, by reading only, with
the requirements and the base design's specification, interface, partition
contracts, PE budget record and RTL as input. Three faults were shown with a
failing case, and no fourth could be. The drop was fixed as the table states.
The reference model's self-test runs the cases of D1 and D2, and the bench
runs of the drop, the RTL assertions and the drop tile's runs cover the
fixes as the table gives.

.. list-table::
   :header-rows: 1
   :widths: 5 33 10 30 22

   * - ID
     - Finding and failing case
     - Severity
     - Fix in the design
     - Covered by
   * - D1
     - The zero point took effect when written, not with its pass. Layer A
       (zero point 10) runs as accumulating passes P1 and P2, with P2's
       ``START`` written ahead, and during P2 the host writes
       ``ZERO_POINT`` = 200 for layer B. Steps 10 to 31 of P2 used 200, and
       a tile whose write bus was busy took the value up to 3 cycles after
       the others, so one lane added products made with two zero points.
       Writing the value only after P2 races the queued ``START``, and the
       tile copies kept a stale value after a core reset or a scan shift.
     - serious
     - ``ACT_MODE`` and ``ZERO_POINT`` are captured when a ``START`` is
       accepted and queued. The top writes that setting to all four tiles
       at once in the cycle after the pass begins, before its first
       activation bank read, and holds the load unpack's weight and map
       writes for that cycle. The tiles use no other value, and their
       copies follow the core reset.
     - bench runs of the drop (the sequence above against the model, pass
       by pass), RTL assertions (no tile register write while a sample is
       between bank read and row input register, and the setting written
       equal to the pass's captured setting), and the model's self-test
   * - D2
     - ``ACT_MODE`` never reached the tiles. A tile that receives 8-bit
       bytes and an 8-bit zero point cannot tell whether to sign- or
       zero-extend. Activation 0x80 is −128 in the base and must be +128
       as UINT8 (0xC8 +200), and with a stale zero point of 255 and sign
       extension −128 − 255 wraps to +129, so mode 0 could not reproduce
       the base bit for bit.
     - serious
     - The tile register carries the mode in bit 8 beside the zero point in
       bits 7:0, both written together as for D1. Mode 0 sign-extends and
       subtracts nothing.
     - bench runs of the drop (the base's cases in mode 0 right after a
       UINT8 layer with zero point 255, drained equal to the base bit for
       bit; 0x80 with zero point 0; activation 0, zero point 255 and weight
       −128 on every row of all four tiles into one lane, a lane sum of
       1,044,480), and the model's self-test of the same cases
   * - D3
     - The product stage's fallback no longer fits the frozen tile core.
       The routed base tile has 38.1 ps of setup slack, below the 50 ps at
       which the plan keeps the product in carry-save form. The drop's
       17-bit product adds about 20 ps, and its trial covered the PE alone
       (533 cells against 532), not the row input register's path in the
       tile. Carry-save adds 544 flops (198 um2), and 3,709 um2 of the
       placed base, about 230 um2 for the drop and those 198 um2 fill 55.9%
       of the 7,404 um2 core, over 54%.
     - serious for the drop's sign-off
     - The drop's tile is synthesized and placed at once. A product stage
       with less than 50 ps is closed with faster cells on its paths (SLVT
       within the 35% share, of which the base tile uses 0.3%) rather than
       with extra flops, as the specification states.
     - placed and routed drop tile (slow-corner slack of the product
       stage, the floorplan check's utilization, SLVT share)

The review also checked the following and found them to hold:

* The row input fits 9 bits (−255 to 255), the product 17 bits
  (±32,640), the partial sum of 8 rows 20 bits (±261,120), and the merge's
  lane sum of four tiles is at most ±1,044,480.
* The latency stays 20 cycles (21 for odd lanes).
* The pin list is unchanged, and the tile's LEF obstructions cover the whole
  tile on each layer.
* A 9-bit subtract ahead of the row input register takes about 150 ps of
  the 228 ps that the ``act_`` port budget leaves inside the tile. It fits
  only with the row input registers near the north-edge pins, and the
  partition rule that every input is registered before any logic needs a
  written exception for ``act_data``, which the partition specification
  gives.

The last estimate did not hold. The drop's first placed tile took about
260 ps for the whole subtract with its mode multiplexers and missed setup at
the row input registers by 60.0 ps (run record ssa_tile_drop-route-1). Rows
1 to 7 now add in their first skew stage, and row 0's add is split by its row
input register (the specification, section Final RTL drop), which keeps the
latency. The change lies inside the tile and alters no interface, budget or
cycle count, so it had no review of its own.
