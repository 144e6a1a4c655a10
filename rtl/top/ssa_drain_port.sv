module ssa_drain_port (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,

  // merge
  input  logic         drain_valid,
  input  logic         drain_last,
  input  logic [127:0] drain_data,
  output logic         drain_ready,
  output logic         last_taken,

  // drain port
  output logic         dr_valid,
  input  logic         dr_ready,
  output logic         dr_last,
  output logic [127:0] dr_data
);

  // registers power up at random and the reset reaches them a few edges later,
  // so the checks wait for the first reset
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    reset_seen <= reset_seen | core_reset;
  end

  // the merge answers drain_ready two cycles later, so drain_ready stays high
  // only while there is room for the beats of the last two drain_ready cycles
  // and one more. three entries and the output register keep the full rate.
  localparam int DEPTH = 3;

  logic                      out_valid;
  logic                      taken;
  logic                      out_free;
  logic                      bypass;
  logic                      push;
  logic                      pop;
  logic [1:0]                count;
  logic [1:0]                count_next;
  logic [1:0]                write_pointer;
  logic [1:0]                read_pointer;
  logic [DEPTH-1:0][128:0]   entry;
  logic [128:0]              head;
  logic                      out_valid_next;
  logic                      ready_previous;
  logic [2:0]                occupancy;
  logic [2:0]                committed;

  assign dr_valid = out_valid & ~core_reset;
  assign taken = dr_valid & dr_ready;
  assign out_free = ~out_valid | taken;

  // a beat goes straight to the output register when nothing waits
  assign bypass = drain_valid & out_free & (count == 2'd0);
  assign push = drain_valid & ~bypass;
  assign pop = out_free & (count != 2'd0);

  // every beat from the merge is written at the write pointer, which moves
  // only when the beat stays queued. the gate enables then never depend on
  // dr_ready, which a testbench may drive on the clock edge itself.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic         entry_clk;
    logic [128:0] beat;

    ssa_clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (drain_valid & (write_pointer == 2'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat <= {drain_last, drain_data};
    end

    assign entry[index] = beat;
  end

  assign head = entry[read_pointer];
  assign count_next = count + 2'(push) - 2'(pop);
  assign out_valid_next = pop | bypass | (out_valid & ~taken);
  assign occupancy = 3'(count_next) + 3'(out_valid_next);
  assign committed = occupancy + 3'(ready_previous) + 3'(drain_ready);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      out_valid <= 1'b0;
      dr_last <= 1'b0;
      drain_ready <= 1'b0;
      ready_previous <= 1'b0;
      last_taken <= 1'b0;
    end else begin
      count <= count_next;
      if (push) begin
        write_pointer <= (write_pointer == 2'(DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 2'(DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
      out_valid <= out_valid_next;
      if (pop) begin
        dr_last <= head[128];
      end else if (bypass) begin
        dr_last <= drain_last;
      end
      drain_ready <= committed < 3'(DEPTH + 1);
      ready_previous <= drain_ready;
      last_taken <= taken & dr_last;
    end
  end

  // output register
  always_ff @(posedge core_clk) begin
    if (pop || bypass) begin
      dr_data <= (count != 2'd0) ? head[127:0] : drain_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset_seen && !core_reset) begin
      assert (!(push && count == 2'(DEPTH)));
    end
  end

endmodule
