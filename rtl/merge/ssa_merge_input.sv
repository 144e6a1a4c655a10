module ssa_merge_input
  import ssa_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic [TILES*COLUMNS-1:0]            in_valid,
  input  logic [2*TILES*COLUMNS-1:0]          in_slot,
  input  logic [4*TILES*COLUMNS-1:0]          in_lane,
  input  logic [PSUM_WIDTH*TILES*COLUMNS-1:0] in_psum,
  input  logic [TILES-1:0]                    in_step_valid,
  input  logic                                in_last,
  input  logic [4:0]                          in_sample,
  output logic [TILES*COLUMNS-1:0]            column_valid,
  output logic [2*TILES*COLUMNS-1:0]          column_slot,
  output logic [4*TILES*COLUMNS-1:0]          column_lane,
  output logic [PSUM_WIDTH*TILES*COLUMNS-1:0] column_psum,
  output logic [TILES-1:0]                    step_valid,
  output logic                                step_last,
  output logic [4:0]                          step_sample
);

  always_ff @(posedge clk) begin
    if (rst) begin
      column_valid <= '0;
      step_valid <= '0;
      step_last <= 1'b0;
    end else begin
      column_valid <= in_valid;
      step_valid <= in_step_valid;
      step_last <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    column_slot <= in_slot;
    column_lane <= in_lane;
    column_psum <= in_psum;
    step_sample <= in_sample;
  end

endmodule
