module ssa_strip_feed
  import ssa_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_reset,

  // step feed from the sequencer
  input  logic                   feed_valid,
  input  logic [4:0]             feed_sample,
  input  logic                   feed_first,
  input  logic                   feed_last,
  input  logic [TILES-1:0]       feed_block_valid,
  input  logic [TILES-1:0][1:0]  feed_input_block,
  input  logic [TILES-1:0]       prefetch_valid,
  input  logic [TILES-1:0][5:0]  prefetch_block,

  // activation banks
  output logic [TILES-1:0]       bank_read,
  output logic [TILES-1:0][6:0]  bank_read_address,
  input  logic [TILES-1:0][63:0] bank_read_data,

  // prefetch at the tile pins in the next cycle
  output logic [TILES-1:0]       prefetch_next,

  // tile pins
  output logic [TILES-1:0]       pf_valid,
  output logic [TILES-1:0][5:0]  pf_block,
  output logic [TILES-1:0]       act_valid,
  output logic [TILES-1:0]       act_block_valid,
  output logic [TILES-1:0]       act_first,
  output logic [TILES-1:0]       act_last,
  output logic [TILES-1:0][4:0]  act_sample,
  output logic [TILES-1:0][63:0] act_data
);

  // step fields and prefetch orders travel beside the bank read:
  // address register, bank output, data register, strip transport
  logic [2:0]                   step_valid;
  logic [2:0]                   step_first;
  logic [2:0]                   step_last;
  logic [2:0][4:0]              step_sample;
  logic [2:0][TILES-1:0]        step_block_valid;
  logic [2:0][TILES-1:0]        order_valid;
  logic [2:0][TILES-1:0][5:0]   order_block;
  logic [TILES-1:0][63:0]       read_data;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      step_valid <= '0;
      step_block_valid <= '0;
      order_valid <= '0;
      bank_read <= '0;
    end else begin
      step_valid <= {step_valid[1:0], feed_valid};
      step_block_valid <= {step_block_valid[1:0], feed_block_valid & {TILES{feed_valid}}};
      order_valid <= {order_valid[1:0], prefetch_valid};
      bank_read <= feed_block_valid & {TILES{feed_valid}};
    end
  end

  always_ff @(posedge core_clk) begin
    step_first <= {step_first[1:0], feed_first};
    step_last <= {step_last[1:0], feed_last};
    step_sample <= {step_sample[1:0], feed_sample};
    order_block <= {order_block[1:0], prefetch_block};
  end

  // bank read address register
  for (genvar tile = 0; tile < TILES; tile++) begin : g_address
    always_ff @(posedge core_clk) begin
      bank_read_address[tile] <= {feed_input_block[tile], feed_sample};
    end
  end

  // bank read data register
  always_ff @(posedge core_clk) begin
    read_data <= bank_read_data;
  end

  assign prefetch_next = order_valid[2];

  // strip transport register, one copy per tile
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      act_valid <= '0;
      act_block_valid <= '0;
      act_first <= '0;
      act_last <= '0;
      pf_valid <= '0;
    end else begin
      act_valid <= {TILES{step_valid[2]}};
      act_block_valid <= step_block_valid[2];
      act_first <= {TILES{step_valid[2] & step_first[2]}};
      act_last <= {TILES{step_valid[2] & step_last[2]}};
      pf_valid <= order_valid[2];
    end
  end

  always_ff @(posedge core_clk) begin
    act_sample <= {TILES{step_sample[2]}};
    act_data <= read_data;
    pf_block <= order_block[2];
  end

  // latency: address register to tile pins in three cycles
  // registers power up at random and the reset reaches them only on the third edge,
  // so the checks wait for the first reset
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    reset_seen <= reset_seen | core_reset;
  end

  for (genvar tile = 0; tile < TILES; tile++) begin : g_latency
    logic [2:0]      check_read;
    logic [2:0][4:0] check_sample;

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        check_read <= '0;
      end else begin
        check_read <= {check_read[1:0], bank_read[tile]};
      end
      check_sample <= {check_sample[1:0], bank_read_address[tile][4:0]};
    end

    always_ff @(posedge core_clk) begin
      if (reset_seen && !core_reset && check_read[2]) begin
        assert (act_valid[tile] && act_block_valid[tile] && act_sample[tile] == check_sample[2]);
      end
    end
  end

endmodule
