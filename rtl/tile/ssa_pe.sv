module ssa_pe
  import ssa_pkg::*;
(
  input  logic                          clk,
  input  logic                          shadow_clk,
  input  logic                          active_clk,
  input  logic [3*WEIGHT_WIDTH/2-1:0]   weight_digits,
  input  logic signed [ACT_WIDTH-1:0]   act,
  input  logic signed [PSUM_WIDTH-1:0]  psum_in,
  output logic signed [PSUM_WIDTH-1:0]  psum_out
);

  localparam int DIGITS = WEIGHT_WIDTH / 2;
  localparam int PARTIAL_WIDTH = ACT_WIDTH + 1;
  localparam int PRODUCT_WIDTH = ACT_WIDTH + WEIGHT_WIDTH;

  logic [3*DIGITS-1:0]             shadow_digits;
  logic [3*DIGITS-1:0]             active_digits;
  logic [PARTIAL_WIDTH-1:0]        act_single;
  logic [PARTIAL_WIDTH-1:0]        act_double;
  logic signed [PRODUCT_WIDTH-1:0] partial [DIGITS];
  logic [PRODUCT_WIDTH-1:0]        negate;
  logic signed [PRODUCT_WIDTH-1:0] product_next;
  logic signed [PRODUCT_WIDTH-1:0] product;

  // weights
  always_ff @(posedge shadow_clk) begin
    shadow_digits <= weight_digits;
  end

  always_ff @(posedge active_clk) begin
    active_digits <= shadow_digits;
  end

  // booth partial products, digit d as {neg, two, one}
  assign act_single = {act[ACT_WIDTH-1], act};
  assign act_double = {act, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_partial
    logic                     one;
    logic                     two;
    logic                     neg;
    logic [PARTIAL_WIDTH-1:0] magnitude;

    assign one = active_digits[3*digit];
    assign two = active_digits[3*digit+1];
    assign neg = active_digits[3*digit+2];
    assign magnitude = ({PARTIAL_WIDTH{one}} & act_single) | ({PARTIAL_WIDTH{two}} & act_double);
    assign partial[digit] = PRODUCT_WIDTH'(signed'(magnitude ^ {PARTIAL_WIDTH{neg}})) <<< (2 * digit);
    assign negate[2*digit] = neg;
    assign negate[2*digit+1] = 1'b0;
  end

  assign negate[PRODUCT_WIDTH-1:2*DIGITS] = '0;

  always_comb begin
    product_next = signed'(negate);
    for (int digit = 0; digit < DIGITS; digit++) begin
      product_next = product_next + partial[digit];
    end
  end

  // product and partial sum
  always_ff @(posedge clk) begin
    product <= product_next;
    psum_out <= psum_in + PSUM_WIDTH'(product);
  end

endmodule
