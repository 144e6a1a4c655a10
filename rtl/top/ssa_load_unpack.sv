module ssa_load_unpack
  import ssa_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_reset,
  input  logic                   scan_en,

  // load port
  input  logic                   ld_valid,
  output logic                   ld_ready,
  input  logic [11:0]            ld_tag,
  input  logic [127:0]           ld_data,

  // target state
  input  logic [TILES-1:0]       bank_committed,
  input  logic [2*TILES-1:0]     buffer_committed,
  input  logic [TILES-1:0]       prefetch_next,

  // tile write buses
  output logic [TILES-1:0]       wr_valid,
  output logic [TILES-1:0][9:0]  wr_addr,
  output logic [TILES-1:0][31:0] wr_data,

  // activation bank writes
  output logic [TILES-1:0]       bank_write,
  output logic [TILES-1:0][6:0]  bank_write_address,
  output logic [TILES-1:0][63:0] bank_write_data,

  // segment tables and commits
  output logic [TILES-1:0]       segment_write,
  output logic [TILES-1:0]       segment_buffer,
  output logic [TILES-1:0][30:0] segment_data,
  output logic [TILES-1:0]       commit_bank,
  output logic [2*TILES-1:0]     commit_buffer
);

  localparam logic [1:0] KIND_ACTIVATION = 2'd0;
  localparam logic [1:0] KIND_WEIGHT = 2'd1;
  localparam logic [1:0] KIND_MAP = 2'd2;
  localparam logic [1:0] KIND_SEGMENT = 2'd3;

  // input queue, two beats because ld_ready is a register and one more beat
  // can arrive while the head waits
  logic              ready;
  logic              accept;
  logic [1:0]        entry_valid;
  logic [1:0]        entry_valid_next;
  logic [1:0][139:0] entry;
  logic              write_pointer;
  logic              read_pointer;
  logic              head_valid;
  logic [139:0]      head;
  logic [1:0]        head_tile;
  logic [1:0]        head_kind;
  logic              move;

  assign ld_ready = ready & ~core_reset;
  assign accept = ld_valid & ld_ready;

  // the free entry takes the port in every ready cycle, so ld_valid only
  // reaches the valid bits. it has no clock gate because a gated flop that
  // samples a port takes the value after the edge in Verilator.
  always_ff @(posedge core_clk) begin
    if (ready) begin
      entry[write_pointer] <= {ld_tag, ld_data};
    end
  end

  assign head_valid = entry_valid[read_pointer];
  assign head = entry[read_pointer];
  assign head_tile = head[137:136];
  assign head_kind = head[139:138];

  always_comb begin
    entry_valid_next = entry_valid;
    if (accept) begin
      entry_valid_next[write_pointer] = 1'b1;
    end
    if (move) begin
      entry_valid_next[read_pointer] = 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      entry_valid <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      ready <= 1'b1;
    end else begin
      entry_valid <= entry_valid_next;
      write_pointer <= write_pointer ^ accept;
      read_pointer <= read_pointer ^ move;
      ready <= ~&entry_valid_next;
    end
  end

  // held beat and write sequencer per tile
  logic [TILES-1:0] held_valid;
  logic [TILES-1:0] finishing;

  assign move = head_valid & (~held_valid[head_tile] | finishing[head_tile]);

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    logic         held_clk;
    logic         load;
    logic [1:0]   kind;
    logic [5:0]   address;
    logic         buffer;
    logic         commit;
    logic [127:0] data;
    logic [1:0]   word;
    logic         open;
    logic         issue;
    logic         last_word;
    logic         head_buffer;

    assign load = move & (head_tile == 2'(tile));

    // target buffer: weight address bit 6, map bit 3, segment bit 0
    assign head_buffer = (head_kind == KIND_WEIGHT) ? head[135] : (head_kind == KIND_MAP) ? head[132] : head[129];

    ssa_clock_gate u_held_gate (
      .clk         (core_clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      kind <= head_kind;
      address <= head[134:129];
      buffer <= head_buffer;
      commit <= head[128];
      data <= head[127:0];
    end

    assign open = (kind == KIND_ACTIVATION) ? ~bank_committed[tile] : ~buffer_committed[2*tile + int'(buffer)];

    // a map write never meets the tile's prefetch, which reads the map
    assign issue = held_valid[tile] & open & ~((kind == KIND_MAP) & prefetch_next[tile]);

    assign last_word = (kind == KIND_ACTIVATION) ? word[0] : (kind == KIND_SEGMENT) | (&word);

    assign finishing[tile] = issue & last_word;

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        held_valid[tile] <= 1'b0;
        word <= '0;
      end else begin
        if (load) begin
          held_valid[tile] <= 1'b1;
        end else if (finishing[tile]) begin
          held_valid[tile] <= 1'b0;
        end
        if (issue) begin
          word <= last_word ? 2'd0 : word + 2'd1;
        end
      end
    end

    // tile write bus
    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        wr_valid[tile] <= 1'b0;
      end else begin
        wr_valid[tile] <= issue & ((kind == KIND_WEIGHT) | (kind == KIND_MAP));
      end
    end

    always_ff @(posedge core_clk) begin
      if (kind == KIND_MAP) begin
        wr_addr[tile] <= {4'b1000, buffer, address[2:0], word};
      end else begin
        wr_addr[tile] <= {1'b0, buffer, address[5:0], word};
      end
      wr_data[tile] <= data[32*word +: 32];
    end

    // activation bank
    assign bank_write[tile] = issue & (kind == KIND_ACTIVATION);
    assign bank_write_address[tile] = {address[5:0], word[0]};
    assign bank_write_data[tile] = word[0] ? data[127:64] : data[63:0];

    // segment table: a(1) to a(4) and the pass block count
    assign segment_write[tile] = issue & (kind == KIND_SEGMENT);
    assign segment_buffer[tile] = buffer;
    assign segment_data[tile] = {data[46:40], data[37:32], data[29:24], data[21:16], data[13:8]};

    assign commit_bank[tile] = finishing[tile] & commit & (kind == KIND_ACTIVATION);
    assign commit_buffer[2*tile] = finishing[tile] & commit & (kind != KIND_ACTIVATION) & ~buffer;
    assign commit_buffer[2*tile + 1] = finishing[tile] & commit & (kind != KIND_ACTIVATION) & buffer;
  end

endmodule
