module ssa_pe_array
  import ssa_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,
  input  logic [8*ROWS-1:0]               act_data,
  input  logic                            load_valid,
  input  logic [2:0]                      load_row,
  input  logic [COLUMNS*WEIGHT_WIDTH-1:0] load_weights,
  input  logic                            swap,
  output logic [COLUMNS*PSUM_WIDTH-1:0]   psum
);

  localparam int DIGITS = WEIGHT_WIDTH / 2;

  logic signed [ACT_WIDTH-1:0]  row_act [ROWS];
  logic [3*DIGITS-1:0]          load_digits [COLUMNS];
  logic [ROWS-1:0]              swap_row;
  logic [ROWS-1:0]              shadow_clk;
  logic [ROWS-1:0]              active_clk;
  logic signed [PSUM_WIDTH-1:0] psum_chain [ROWS+1][COLUMNS];

  // column ends
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column_end
    assign psum_chain[0][column] = '0;
    assign psum[PSUM_WIDTH*column +: PSUM_WIDTH] = psum_chain[ROWS][column];
  end

  // booth recoding of the loaded word, digit d as {neg, two, one}
  for (genvar column = 0; column < COLUMNS; column++) begin : g_recode
    logic [WEIGHT_WIDTH:0] weight;

    assign weight = {load_weights[WEIGHT_WIDTH*column +: WEIGHT_WIDTH], 1'b0};

    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
      logic low;
      logic middle;
      logic high;

      assign low = weight[2*digit];
      assign middle = weight[2*digit+1];
      assign high = weight[2*digit+2];
      assign load_digits[column][3*digit] = middle ^ low;
      assign load_digits[column][3*digit+1] = (high & ~middle & ~low) | (~high & middle & low);
      assign load_digits[column][3*digit+2] = high & ~(middle & low);
    end
  end

  // swap token, one row further each cycle
  assign swap_row[0] = swap;

  always_ff @(posedge clk) begin
    if (rst) begin
      swap_row[ROWS-1:1] <= '0;
    end else begin
      swap_row[ROWS-1:1] <= swap_row[ROWS-2:0];
    end
  end

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic signed [ACT_WIDTH-1:0] skew [row+1];

    // row input register and row skew
    always_ff @(posedge clk) begin
      skew[0] <= ACT_WIDTH'(signed'(act_data[8*row +: 8]));
      for (int stage = 1; stage <= row; stage++) begin
        skew[stage] <= skew[stage-1];
      end
    end

    assign row_act[row] = skew[row];

    // weight clocks
    ssa_clock_gate u_shadow_gate (
      .clk         (clk),
      .enable      (load_valid && load_row == 3'(row)),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk[row])
    );

    ssa_clock_gate u_active_gate (
      .clk         (clk),
      .enable      (swap_row[row]),
      .test_enable (scan_en),
      .gated_clk   (active_clk[row])
    );

    for (genvar column = 0; column < COLUMNS; column++) begin : g_column
      ssa_pe u_pe (
        .clk           (clk),
        .shadow_clk    (shadow_clk[row]),
        .active_clk    (active_clk[row]),
        .weight_digits (load_digits[column]),
        .act           (row_act[row]),
        .psum_in       (psum_chain[row][column]),
        .psum_out      (psum_chain[row+1][column])
      );
    end
  end

endmodule
