module ssa_lane_adder
  import ssa_pkg::*;
  import ssa_merge_pkg::*;
(
  input  logic                                clk,
  input  logic [TILES*COLUMNS-1:0]            match_select,
  input  logic [PSUM_WIDTH*TILES*COLUMNS-1:0] match_psum,
  output logic [SUM_WIDTH-1:0]                lane_sum
);

  logic [PSUM_WIDTH-1:0] selected [TILES];
  logic [SUM_WIDTH-1:0]  extended [TILES];
  logic [SUM_WIDTH-1:0]  first_sum;
  logic [SUM_WIDTH-1:0]  first_carry;
  logic [SUM_WIDTH-1:0]  second_sum;
  logic [SUM_WIDTH-1:0]  second_carry;

  // one column per tile, sign extended
  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      selected[tile] = '0;
      for (int column = 0; column < COLUMNS; column++) begin
        selected[tile] = selected[tile] | ({PSUM_WIDTH{match_select[COLUMNS*tile+column]}} & match_psum[PSUM_WIDTH*(COLUMNS*tile+column) +: PSUM_WIDTH]);
      end
      extended[tile] = {{(SUM_WIDTH-PSUM_WIDTH){selected[tile][PSUM_WIDTH-1]}}, selected[tile]};
    end
  end

  // carry-save rows keep the synthesis from building a ripple multi-operand adder
  assign first_sum = extended[0] ^ extended[1] ^ extended[2];
  assign first_carry = {(extended[0][SUM_WIDTH-2:0] & extended[1][SUM_WIDTH-2:0]) | (extended[0][SUM_WIDTH-2:0] & extended[2][SUM_WIDTH-2:0]) | (extended[1][SUM_WIDTH-2:0] & extended[2][SUM_WIDTH-2:0]), 1'b0};
  assign second_sum = first_sum ^ first_carry ^ extended[3];
  assign second_carry = {(first_sum[SUM_WIDTH-2:0] & first_carry[SUM_WIDTH-2:0]) | (first_sum[SUM_WIDTH-2:0] & extended[3][SUM_WIDTH-2:0]) | (first_carry[SUM_WIDTH-2:0] & extended[3][SUM_WIDTH-2:0]), 1'b0};

  always_ff @(posedge clk) begin
    lane_sum <= second_sum + second_carry;
  end

endmodule
