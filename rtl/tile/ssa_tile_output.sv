module ssa_tile_output
  import ssa_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic [COLUMNS*PSUM_WIDTH-1:0] psum,
  input  logic                          step_sample_valid,
  input  logic                          step_block_valid,
  input  logic                          step_first,
  input  logic                          step_last,
  input  logic [4:0]                    step_sample,
  input  logic [27:0]                   step_map,

  output logic [COLUMNS-1:0]            out_valid,
  output logic [2*COLUMNS-1:0]          out_slot,
  output logic [4*COLUMNS-1:0]          out_lane,
  output logic [COLUMNS*PSUM_WIDTH-1:0] out_psum,
  output logic                          out_step_valid,
  output logic                          out_first,
  output logic                          out_last,
  output logic [4:0]                    out_sample
);

  logic                step_valid;
  logic                map_load;
  logic                map_clk;
  logic [27:0]         map_entry;
  logic [COLUMNS-1:0]  map_valid;
  logic [COLUMNS-1:0]  next_valid;

  assign step_valid = step_sample_valid && step_block_valid;
  assign map_load = step_valid && step_sample == '0;

  // map entry of the step, taken with its sample 0
  ssa_clock_gate u_map_gate (
    .clk         (clk),
    .enable      (map_load || rst),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge map_clk) begin
    if (rst) begin
      map_entry <= '0;
    end else begin
      map_entry <= step_map;
    end
  end

  // entry of column c is {valid, slot[1:0], lane[3:0]} at bits 7c+6:7c
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    assign map_valid[column] = map_entry[7*column+6];
    assign next_valid[column] = map_load ? step_map[7*column+6] : map_valid[column];
    assign out_slot[2*column +: 2] = map_entry[7*column+4 +: 2];
    assign out_lane[4*column +: 4] = map_entry[7*column +: 4];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= '0;
      out_step_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_sample <= '0;
    end else begin
      out_valid <= step_valid ? next_valid : '0;
      out_step_valid <= step_valid;
      out_first <= step_sample_valid && step_first;
      out_last <= step_sample_valid && step_last;
      out_sample <= step_sample_valid ? step_sample : '0;
    end
  end

  always_ff @(posedge clk) begin
    out_psum <= psum;
  end

endmodule
