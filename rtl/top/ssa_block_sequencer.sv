module ssa_block_sequencer
  import ssa_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_reset,
  input  logic                   scan_en,

  // commands
  input  logic                   start_command,
  input  logic                   drain_command,

  // segment tables and commits from the load unpack
  input  logic [TILES-1:0]       segment_write,
  input  logic [TILES-1:0]       segment_buffer,
  input  logic [TILES-1:0][30:0] segment_data,
  input  logic [TILES-1:0]       commit_bank,
  input  logic [2*TILES-1:0]     commit_buffer,

  // merge
  input  logic                   pass_done,
  input  logic                   drain_busy,
  input  logic                   sweep_busy,
  output logic                   drain_start,
  input  logic                   drain_last_taken,

  // step feed
  output logic                   feed_valid,
  output logic [4:0]             feed_sample,
  output logic                   feed_first,
  output logic                   feed_last,
  output logic [TILES-1:0]       feed_block_valid,
  output logic [TILES-1:0][1:0]  feed_input_block,
  output logic [TILES-1:0]       prefetch_valid,
  output logic [TILES-1:0][5:0]  prefetch_block,

  // state
  output logic [TILES-1:0]       bank_committed,
  output logic [2*TILES-1:0]     buffer_committed,
  output logic [TILES-1:0]       next_buffer,
  output logic                   pass_running,
  output logic                   start_pending,
  output logic                   drain_active,
  output logic                   sweep_running,
  output logic                   pass_end,
  output logic                   drain_end,
  output logic                   command_overrun,
  output logic [15:0]            pass_cycles,
  output logic [15:0]            pass_steps
);

  // registers power up at random and the reset reaches them a few edges later,
  // so the checks wait for the first reset
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    reset_seen <= reset_seen | core_reset;
  end

  // a buffer reopens four cycles into the step after the prefetch of its last
  // block, so its first write reaches the tile pins 34 cycles after that
  // prefetch order, past the tile's last read of the block.
  localparam logic [4:0] RELEASE_PHASE = 5'd4;

  // merge status registers
  logic pass_done_seen;
  logic drain_busy_seen;
  logic sweep_busy_seen;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      pass_done_seen <= 1'b0;
      drain_busy_seen <= 1'b0;
      sweep_busy_seen <= 1'b1;
    end else begin
      pass_done_seen <= pass_done;
      drain_busy_seen <= drain_busy;
      sweep_busy_seen <= sweep_busy;
    end
  end

  // segment tables: {count, a(4), a(3), a(2), a(1)}
  logic [TILES-1:0][1:0][30:0] segment_table;

  for (genvar tile = 0; tile < TILES; tile++) begin : g_table
    for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
      logic        table_clk;
      logic [30:0] entry;

      ssa_clock_gate u_table_gate (
        .clk         (core_clk),
        .enable      (segment_write[tile] & (segment_buffer[tile] == 1'(buffer))),
        .test_enable (scan_en),
        .gated_clk   (table_clk)
      );

      always_ff @(posedge table_clk) begin
        entry <= segment_data[tile];
      end

      assign segment_table[tile][buffer] = entry;
    end
  end

  // command queue
  logic drain_pending;
  logic drain_ahead;
  logic drain_running;
  logic drain_busy_known;
  logic drain_cleared;
  logic drain_delivered;
  logic new_start;
  logic new_drain;
  logic start_turn;
  logic drain_turn;
  logic drain_launch;
  logic begin_pass;

  // a start written in the cycle that the pending one begins is queued
  assign new_start = start_command & (~start_pending | begin_pass);
  assign new_drain = drain_command & ~drain_pending & ~drain_running;
  assign command_overrun = (start_command & ~new_start) | (drain_command & ~new_drain);

  assign start_turn = start_pending & ~(drain_pending & drain_ahead) & ~drain_running;
  assign drain_turn = drain_pending & ~(start_pending & ~drain_ahead) & ~drain_running;
  assign drain_launch = drain_turn & ~pass_running & ~sweep_busy_seen;
  assign drain_end = drain_running & drain_cleared & drain_delivered;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      start_pending <= 1'b0;
      drain_pending <= 1'b0;
      drain_ahead <= 1'b0;
      drain_running <= 1'b0;
      drain_busy_known <= 1'b0;
      drain_cleared <= 1'b0;
      drain_delivered <= 1'b0;
      drain_start <= 1'b0;
    end else begin
      drain_start <= drain_launch;

      if (new_start) begin
        start_pending <= 1'b1;
        drain_ahead <= drain_pending;
      end else if (begin_pass) begin
        start_pending <= 1'b0;
      end

      if (new_drain) begin
        drain_pending <= 1'b1;
        if (start_pending || new_start) begin
          drain_ahead <= 1'b0;
        end
      end else if (drain_launch) begin
        drain_pending <= 1'b0;
      end

      // running until the merge has cleared the last result and the last beat has left the port
      if (drain_launch) begin
        drain_running <= 1'b1;
      end else if (drain_end) begin
        drain_running <= 1'b0;
      end

      if (drain_end) begin
        drain_busy_known <= 1'b0;
        drain_cleared <= 1'b0;
        drain_delivered <= 1'b0;
      end else if (drain_running) begin
        if (drain_busy_seen) begin
          drain_busy_known <= 1'b1;
        end
        if (drain_busy_known && !drain_busy_seen) begin
          drain_cleared <= 1'b1;
        end
        if (drain_last_taken) begin
          drain_delivered <= 1'b1;
        end
      end
    end
  end

  assign drain_active = drain_pending | drain_running;
  assign sweep_running = sweep_busy_seen;

  // pass state
  logic       deciding;
  logic       first_decision;
  logic       upcoming_valid;
  logic       upcoming_first;
  logic       upcoming_last;
  logic       current_first;
  logic       current_last;
  logic [4:0] phase;
  logic       decide;
  logic       step_end;
  logic       release_now;
  logic       flushing;
  logic       all_committed;
  logic       all_done;

  logic [TILES-1:0] next_committed;
  logic [TILES-1:0] done_after;
  logic [TILES-1:0] current_block_valid;
  logic [TILES-1:0] tile_take;
  logic [TILES-1:0] tile_waits;
  logic             array_waits;
  logic [TILES-1:0][1:0] tile_input_block;

  assign decide = pass_running & deciding & (phase == 5'd0);
  assign step_end = pass_running & (phase == 5'd31);
  assign release_now = pass_running & (phase == RELEASE_PHASE);
  assign flushing = pass_running & ~deciding & ~upcoming_valid & ~feed_valid;
  assign all_committed = (&bank_committed) & (&next_committed);
  assign all_done = &done_after;

  // a tile waiting for its second buffer idles the whole array, so that block j
  // of every tile stays in one step and the pack rule between tiles holds
  assign array_waits = |tile_waits;

  assign begin_pass = ~pass_running & start_turn & ~sweep_busy_seen & all_committed;
  assign pass_end = flushing & pass_done_seen;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      pass_running <= 1'b0;
      deciding <= 1'b0;
      first_decision <= 1'b0;
      upcoming_valid <= 1'b0;
      feed_valid <= 1'b0;
      current_first <= 1'b0;
      current_last <= 1'b0;
      phase <= '0;
    end else if (begin_pass) begin
      pass_running <= 1'b1;
      deciding <= 1'b1;
      first_decision <= 1'b1;
      upcoming_valid <= 1'b0;
      feed_valid <= 1'b0;
      // one cycle ahead of the prefetch step, for the per-tile comparisons
      phase <= 5'd31;
    end else if (pass_running) begin
      phase <= phase + 5'd1;

      if (decide) begin
        upcoming_valid <= 1'b1;
        deciding <= ~all_done;
        first_decision <= 1'b0;
      end

      if (step_end) begin
        feed_valid <= upcoming_valid;
        current_first <= upcoming_first;
        current_last <= upcoming_last;
        upcoming_valid <= 1'b0;
      end

      if (pass_end) begin
        pass_running <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (decide) begin
      upcoming_first <= first_decision;
      upcoming_last <= all_done;
    end
  end

  assign feed_sample = phase;
  assign feed_first = feed_valid & current_first;
  assign feed_last = feed_valid & current_last;
  assign feed_block_valid = current_block_valid;
  assign feed_input_block = tile_input_block;

  // per-tile block order
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    logic       first_buffer;
    logic       other_buffer;
    logic [6:0] block_count;
    logic [5:0] first_size;
    logic [6:0] taken;
    logic       first_open;
    logic [1:0] release_pending;
    logic [1:0] release_due;
    logic [6:0] taken_next;

    // comparisons, registered every cycle and used at phase 0
    logic       first_ready;
    logic       first_ending;
    logic       other_needed;
    logic       none_left;
    logic       one_left;
    logic [4:0] other_index;

    logic       other_ready;
    logic       first_finish;
    logic       other_finish;
    logic [5:0] chosen_block;

    logic       upcoming_block_valid;
    logic [5:0] upcoming_block;
    logic [12:0] next_limits;
    logic [17:0] upcoming_bounds;
    logic [2:0] boundary_passed;
    logic [1:0] input_block;

    assign next_committed[tile] = buffer_committed[2*tile + int'(next_buffer[tile])];

    assign taken_next = taken + 7'd1;
    assign next_limits = next_buffer[tile] ? segment_table[tile][1][30:18] : segment_table[tile][0][30:18];

    always_ff @(posedge core_clk) begin
      first_ready <= first_open & (taken < block_count) & (taken < {1'b0, first_size});
      first_ending <= (taken_next >= block_count) | (taken_next >= {1'b0, first_size});
      other_needed <= (taken < block_count) & (taken >= {1'b0, first_size});
      none_left <= (taken == block_count);
      one_left <= (taken_next == block_count);
      other_index <= taken[4:0] - first_size[4:0];
    end

    // decision at the start of each step
    assign other_buffer = ~first_buffer;
    assign other_ready = other_needed & buffer_committed[2*tile + int'(other_buffer)];
    assign tile_waits[tile] = other_needed & ~buffer_committed[2*tile + int'(other_buffer)];
    assign tile_take[tile] = (first_ready | other_ready) & ~array_waits;
    assign chosen_block = first_ready ? {first_buffer, taken[4:0]} : {other_buffer, other_index};
    assign done_after[tile] = none_left | (one_left & tile_take[tile]);
    assign first_finish = first_open & (~first_ready | (first_ending & ~array_waits));
    assign other_finish = other_ready & one_left & ~array_waits;

    always_ff @(posedge core_clk) begin
      if (begin_pass) begin
        first_buffer <= next_buffer[tile];
        block_count <= next_limits[12:6];
        first_size <= next_limits[5:0];
        taken <= '0;
        first_open <= 1'b1;
        release_pending <= '0;
        release_due <= '0;
      end else begin
        if (decide) begin
          taken <= taken + 7'(tile_take[tile]);
          upcoming_block_valid <= tile_take[tile];
          upcoming_block <= chosen_block;
          if (first_finish) begin
            first_open <= 1'b0;
            release_pending[first_buffer] <= 1'b1;
          end
          if (other_finish) begin
            release_pending[other_buffer] <= 1'b1;
          end
        end
        // reopened in the step after the prefetch of the last block
        if (step_end) begin
          release_due <= release_pending;
          release_pending <= '0;
        end
        if (release_now) begin
          release_due <= '0;
        end
      end
    end

    // input block of the upcoming block: how many of a(1), a(2), a(3) are at most its index
    assign upcoming_bounds = upcoming_block[5] ? segment_table[tile][1][17:0] : segment_table[tile][0][17:0];
    assign boundary_passed[0] = upcoming_bounds[5:0] <= {1'b0, upcoming_block[4:0]};
    assign boundary_passed[1] = upcoming_bounds[11:6] <= {1'b0, upcoming_block[4:0]};
    assign boundary_passed[2] = upcoming_bounds[17:12] <= {1'b0, upcoming_block[4:0]};
    assign input_block = 2'(boundary_passed[0]) + 2'(boundary_passed[1]) + 2'(boundary_passed[2]);

    always_ff @(posedge core_clk) begin
      if (step_end) begin
        current_block_valid[tile] <= upcoming_valid & upcoming_block_valid;
        tile_input_block[tile] <= input_block;
      end
    end

    // commits
    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        bank_committed[tile] <= 1'b0;
        buffer_committed[2*tile +: 2] <= '0;
        next_buffer[tile] <= 1'b0;
      end else begin
        if (commit_bank[tile]) begin
          bank_committed[tile] <= 1'b1;
        end else if (pass_end) begin
          bank_committed[tile] <= 1'b0;
        end

        for (int buffer = 0; buffer < 2; buffer++) begin
          if (commit_buffer[2*tile + buffer]) begin
            buffer_committed[2*tile + buffer] <= 1'b1;
          end else if (release_now && release_due[buffer]) begin
            buffer_committed[2*tile + buffer] <= 1'b0;
          end
        end

        // back to the first buffer after a crossing, else the other one
        if (pass_end) begin
          next_buffer[tile] <= (block_count > {1'b0, first_size}) ? first_buffer : other_buffer;
        end
      end
    end

    assign prefetch_valid[tile] = decide & tile_take[tile];
    assign prefetch_block[tile] = chosen_block;

    always_ff @(posedge core_clk) begin
      if (reset_seen && !core_reset) begin
        assert (!(commit_buffer[2*tile] && buffer_committed[2*tile]));
        assert (!(commit_buffer[2*tile + 1] && buffer_committed[2*tile + 1]));
        assert (!(commit_bank[tile] && bank_committed[tile]));
      end
    end
  end

  // pass length
  logic [15:0] cycle_count;
  logic [15:0] step_count;

  always_ff @(posedge core_clk) begin
    if (begin_pass) begin
      cycle_count <= 16'd1;
      step_count <= '0;
    end else if (pass_running) begin
      cycle_count <= cycle_count + 16'd1;
      if (step_end && upcoming_valid) begin
        step_count <= step_count + 16'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      pass_cycles <= '0;
      pass_steps <= '0;
    end else if (pass_end) begin
      pass_cycles <= cycle_count + 16'd1;
      pass_steps <= step_count;
    end
  end

endmodule
