module ssa_merge
  import ssa_pkg::*;
  import ssa_merge_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                rst,
  /* verilator lint_off UNUSEDSIGNAL */
  // scan chains are stitched after synthesis
  input  logic                                scan_en,
  input  logic [3:0]                          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                          scan_out,
  input  logic [TILES*COLUMNS-1:0]            in_valid,
  input  logic [2*TILES*COLUMNS-1:0]          in_slot,
  input  logic [4*TILES*COLUMNS-1:0]          in_lane,
  input  logic [PSUM_WIDTH*TILES*COLUMNS-1:0] in_psum,
  input  logic [TILES-1:0]                    in_step_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // step fields are taken from tile 0 only
  input  logic [TILES-1:0]                    in_first,
  input  logic [TILES-1:0]                    in_last,
  input  logic [5*TILES-1:0]                  in_sample,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                drain_start,
  output logic                                drain_valid,
  input  logic                                drain_ready,
  output logic                                drain_last,
  output logic [BEAT_WIDTH-1:0]               drain_data,
  output logic                                drain_busy,
  output logic                                sweep_busy,
  output logic                                pass_done,
  output logic                                err_lane,
  output logic                                err_slot
);

  logic [TILES*COLUMNS-1:0]            column_valid;
  logic [2*TILES*COLUMNS-1:0]          column_slot;
  logic [4*TILES*COLUMNS-1:0]          column_lane;
  logic [PSUM_WIDTH*TILES*COLUMNS-1:0] column_psum;
  logic [TILES-1:0]                    step_valid;
  logic                                step_last;
  logic [4:0]                          step_sample;

  logic [LANES-1:0]                    lane_conflict;
  logic [LANES-1:0]                    slot_conflict;
  logic [LANES-1:0]                    match_valid;
  logic [2*LANES-1:0]                  match_slot;
  logic [TILES*COLUMNS-1:0]            match_select [LANES];
  logic [PSUM_WIDTH*TILES*COLUMNS-1:0] match_psum;
  logic [4:0]                          match_sample;
  logic [2*SUM_WIDTH-1:0]              lane_sum [BANKS];

  logic [BANKS-1:0]                    accumulate_read;
  logic [BANKS-1:0][ADDRESS_WIDTH-1:0] accumulate_address;
  logic [BANKS-1:0][2*SUM_WIDTH-1:0]   addend;
  logic [BANKS-1:0]                    drain_read;
  logic [BANKS-1:0]                    drain_clear;
  logic [BANKS-1:0][ADDRESS_WIDTH-1:0] drain_address;
  logic [BANKS-1:0][WORD_WIDTH-1:0]    read_data;
  logic [BANKS-1:0]                    accumulate_write;
  logic [BANKS-1:0][ADDRESS_WIDTH-1:0] write_address;

  logic [4:0]                          final_sample;

  assign scan_out = '0;

  ssa_merge_input u_input (
    .clk           (core_clk),
    .rst           (rst),
    .in_valid      (in_valid),
    .in_slot       (in_slot),
    .in_lane       (in_lane),
    .in_psum       (in_psum),
    .in_step_valid (in_step_valid),
    .in_last       (in_last[0]),
    .in_sample     (in_sample[4:0]),
    .column_valid  (column_valid),
    .column_slot   (column_slot),
    .column_lane   (column_lane),
    .column_psum   (column_psum),
    .step_valid    (step_valid),
    .step_last     (step_last),
    .step_sample   (step_sample)
  );

  // lane match and add
  for (genvar lane = 0; lane < LANES; lane++) begin : lane_path

    ssa_lane_match #(
      .LANE (lane)
    ) u_match (
      .clk           (core_clk),
      .rst           (rst),
      .column_valid  (column_valid),
      .column_slot   (column_slot),
      .column_lane   (column_lane),
      .step_valid    (step_valid),
      .lane_conflict (lane_conflict[lane]),
      .slot_conflict (slot_conflict[lane]),
      .match_valid   (match_valid[lane]),
      .match_slot    (match_slot[2*lane +: 2]),
      .match_select  (match_select[lane])
    );

    ssa_lane_adder u_adder (
      .clk          (core_clk),
      .match_select (match_select[lane]),
      .match_psum   (match_psum),
      .lane_sum     (lane_sum[lane/2][SUM_WIDTH*(lane%2) +: SUM_WIDTH])
    );

  end

  // partial sums wait beside the lane match
  always_ff @(posedge core_clk) begin
    match_psum <= column_psum;
    match_sample <= step_sample;
  end

  // pairing per bank
  for (genvar bank = 0; bank < BANKS; bank++) begin : bank_path

    ssa_sample_pairing u_pairing (
      .clk                (core_clk),
      .rst                (rst),
      .match_valid        (match_valid[2*bank +: 2]),
      .match_slot         (match_slot[4*bank +: 4]),
      .match_sample       (match_sample),
      .lane_sum           (lane_sum[bank]),
      .accumulate_read    (accumulate_read[bank]),
      .accumulate_address (accumulate_address[bank]),
      .addend             (addend[bank])
    );

  end

  ssa_accumulator u_accumulator (
    .clk                (core_clk),
    .rst                (rst),
    .accumulate_read    (accumulate_read),
    .accumulate_address (accumulate_address),
    .addend             (addend),
    .drain_read         (drain_read),
    .drain_clear        (drain_clear),
    .drain_address      (drain_address),
    .read_data          (read_data),
    .accumulate_write   (accumulate_write),
    .write_address      (write_address),
    .sweep_busy         (sweep_busy)
  );

  ssa_drain_read u_drain (
    .clk          (core_clk),
    .rst          (rst),
    .drain_start  (drain_start),
    .drain_ready  (drain_ready),
    .read_data    (read_data),
    .bank_read    (drain_read),
    .bank_clear   (drain_clear),
    .bank_address (drain_address),
    .drain_valid  (drain_valid),
    .drain_last   (drain_last),
    .drain_data   (drain_data),
    .drain_busy   (drain_busy)
  );

  // breaches are reported once per step, at sample 0
  always_ff @(posedge core_clk) begin
    if (rst) begin
      err_lane <= 1'b0;
      err_slot <= 1'b0;
    end else begin
      err_lane <= (|lane_conflict) & (step_sample == 5'd0);
      err_slot <= (|slot_conflict) & (step_sample == 5'd0);
    end
  end

  // pass done after the odd lanes write sample 31
  always_ff @(posedge core_clk) begin
    if (rst) begin
      final_sample <= '0;
      pass_done <= 1'b0;
    end else begin
      final_sample <= {final_sample[3:0], step_last & (step_sample == 5'd31)};
      pass_done <= final_sample[4];
    end
  end

  // latency check against the match stage, which holds the sample of the pins two cycles back
  logic [LANES-1:0]         check_write [4];
  logic [ADDRESS_WIDTH-1:0] check_address [4][LANES];

  always_ff @(posedge core_clk) begin
    if (rst) begin
      for (int stage = 0; stage < 4; stage++) begin
        check_write[stage] <= '0;
      end
    end else begin
      check_write[0] <= match_valid & {LANES{match_sample[0]}};
      for (int stage = 1; stage < 4; stage++) begin
        check_write[stage] <= check_write[stage-1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      check_address[0][lane] <= {lane[0], match_slot[2*lane +: 2], match_sample[4:1]};
      for (int stage = 1; stage < 4; stage++) begin
        check_address[stage][lane] <= check_address[stage-1][lane];
      end
    end
  end

  // registers power up at random and the reset reaches them a few edges later,
  // so the checks wait for the first reset
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    reset_seen <= reset_seen | rst;
  end

  always_ff @(posedge core_clk) begin
    if (reset_seen && !rst) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        assert (accumulate_write[bank] == (check_write[2][2*bank] | check_write[3][2*bank+1]));
        if (check_write[2][2*bank]) begin
          assert (write_address[bank] == check_address[2][2*bank]);
        end
        if (check_write[3][2*bank+1]) begin
          assert (write_address[bank] == check_address[3][2*bank+1]);
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset_seen && !rst) begin
      assert (!(drain_start && sweep_busy));
    end
  end

endmodule
