module ssa_sample_pairing
  import ssa_merge_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic [1:0]               match_valid,
  input  logic [3:0]               match_slot,
  input  logic [4:0]               match_sample,
  input  logic [2*SUM_WIDTH-1:0]   lane_sum,
  output logic                     accumulate_read,
  output logic [ADDRESS_WIDTH-1:0] accumulate_address,
  output logic [2*SUM_WIDTH-1:0]   addend
);

  logic                     even_read;
  logic                     odd_read;
  logic [1:0]               odd_read_slot;
  logic [3:0]               odd_read_pair;
  logic                     odd_sum;
  logic [SUM_WIDTH-1:0]     held_high;
  logic [SUM_WIDTH-1:0]     held_low;

  // the even lane reads while sample 2p+1 is in the match stage, the odd lane one cycle later
  assign even_read = match_valid[0] & match_sample[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      odd_read <= 1'b0;
    end else begin
      odd_read <= match_valid[1] & match_sample[0];
    end
  end

  always_ff @(posedge clk) begin
    odd_read_slot <= match_slot[3:2];
    odd_read_pair <= match_sample[4:1];
  end

  assign accumulate_read = even_read | odd_read;

  assign accumulate_address = odd_read ? {1'b1, odd_read_slot, odd_read_pair} : {1'b0, match_slot[1:0], match_sample[4:1]};

  // pair words, sample 2p in the low half
  // the even lane's pair leaves right after sample 2p+1 and the odd lane's one cycle later.
  // held_high keeps the even lane's sample 2p until then, and afterwards the odd lane's sample 2p+1
  always_ff @(posedge clk) begin
    odd_sum <= match_sample[0];
    if (odd_sum) begin
      addend <= {lane_sum[SUM_WIDTH-1:0], held_high};
      held_high <= lane_sum[2*SUM_WIDTH-1:SUM_WIDTH];
    end else begin
      addend <= {held_high, held_low};
      held_high <= lane_sum[SUM_WIDTH-1:0];
      held_low <= lane_sum[2*SUM_WIDTH-1:SUM_WIDTH];
    end
  end

  // registers power up at random and the reset reaches them a few edges later,
  // so the checks wait for the first reset
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | rst;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!(even_read && odd_read));
    end
  end

endmodule
