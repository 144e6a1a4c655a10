diff -ruN a/rtl/common/ssa_pkg.sv b/rtl/common/ssa_pkg.sv
--- a/rtl/common/ssa_pkg.sv
+++ b/rtl/common/ssa_pkg.sv
@@ -11,13 +11,17 @@
   localparam int INPUT_BLOCKS = 4;
   localparam int BLOCKS_PER_BUFFER = 32;
 
-  localparam int ACT_WIDTH = 8;
+  // row input value, the activation byte less the zero point
+  localparam int ACT_WIDTH = 9;
   localparam int WEIGHT_WIDTH = 8;
   localparam int PSUM_WIDTH = 20;
   localparam int ACC_WIDTH = 32;
 
+  // tile write bus
+  localparam logic [9:0] TILE_REGISTER_ADDRESS = 10'h280;
+
   // register port
-  localparam int REVISION = 1;
+  localparam int REVISION = 2;
   localparam logic [15:0] ID_CODE = 16'h5353;
 
 endpackage
diff -ruN a/rtl/tile/ssa_pe_array.sv b/rtl/tile/ssa_pe_array.sv
--- a/rtl/tile/ssa_pe_array.sv
+++ b/rtl/tile/ssa_pe_array.sv
@@ -5,6 +5,8 @@
   input  logic                            rst,
   input  logic                            scan_en,
   input  logic [8*ROWS-1:0]               act_data,
+  input  logic                            act_mode,
+  input  logic [7:0]                      zero_point,
   input  logic                            load_valid,
   input  logic [2:0]                      load_row,
   input  logic [COLUMNS*WEIGHT_WIDTH-1:0] load_weights,
@@ -14,6 +16,7 @@
 
   localparam int DIGITS = WEIGHT_WIDTH / 2;
 
+  logic [ACT_WIDTH-1:0]         act_addend;
   logic signed [ACT_WIDTH-1:0]  row_act [ROWS];
   logic [3*DIGITS-1:0]          load_digits [COLUMNS];
   logic [ROWS-1:0]              swap_row;
@@ -47,6 +50,9 @@
     end
   end
 
+  // zero point, subtracted in UINT8 mode only
+  assign act_addend = act_mode ? ACT_WIDTH'(0) - ACT_WIDTH'(zero_point) : '0;
+
   // swap token, one row further each cycle
   assign swap_row[0] = swap;
 
@@ -59,17 +65,31 @@
   end
 
   for (genvar row = 0; row < ROWS; row++) begin : g_row
-    logic signed [ACT_WIDTH-1:0] skew [row+1];
-
-    // row input register and row skew
-    always_ff @(posedge clk) begin
-      skew[0] <= ACT_WIDTH'(signed'(act_data[8*row +: 8]));
-      for (int stage = 1; stage <= row; stage++) begin
-        skew[stage] <= skew[stage-1];
+    // row input register with the zero-point add. Row 0 has no skew stage, so its add is split
+    // by the register (ssa_row_input). The other rows register the byte, as the base does,
+    // and add in their first skew stage, since the act pins leave too little of the period
+    if (row == 0) begin : g_first
+      ssa_row_input u_row_input (
+        .clk      (clk),
+        .act_byte (act_data[7:0]),
+        .act_mode (act_mode),
+        .addend   (act_addend),
+        .row_act  (row_act[row])
+      );
+    end else begin : g_skewed
+      logic [7:0]                  act_held;
+      logic signed [ACT_WIDTH-1:0] skew [row];
+
+      always_ff @(posedge clk) begin
+        act_held <= act_data[8*row +: 8];
+        skew[0] <= act_mode ? ACT_WIDTH'(act_held) + act_addend : ACT_WIDTH'(signed'(act_held));
+        for (int stage = 1; stage < row; stage++) begin
+          skew[stage] <= skew[stage-1];
+        end
       end
-    end
 
-    assign row_act[row] = skew[row];
+      assign row_act[row] = skew[row-1];
+    end
 
     // weight clocks
     ssa_clock_gate u_shadow_gate (
diff -ruN a/rtl/tile/ssa_row_input.sv b/rtl/tile/ssa_row_input.sv
--- a/rtl/tile/ssa_row_input.sv
+++ b/rtl/tile/ssa_row_input.sv
@@ -0,0 +1,84 @@
+module ssa_row_input
+  import ssa_pkg::*;
+#(
+  // carry tree levels ahead of the row input register, 0 to 3
+  parameter int LEVELS_AHEAD = 1
+)
+(
+  input  logic                        clk,
+  input  logic [7:0]                  act_byte,
+  input  logic                        act_mode,
+  input  logic [ACT_WIDTH-1:0]        addend,
+  output logic signed [ACT_WIDTH-1:0] row_act
+);
+
+  // the row input value is the byte plus an addend that is constant for the pass: zero in
+  // INT8 mode, minus the zero point in UINT8 mode. The act pins leave too little of the
+  // period for the whole add, so its sklansky carry tree is split by the row input
+  // register, with the rest behind it in the product stage
+  localparam int LEVELS = 3;
+
+  logic [7:0] half_sum;
+  logic [7:0] tree_generate [LEVELS+1];
+  logic [7:0] tree_propagate [LEVELS+1];
+  logic       top;
+  logic [7:0] half_sum_held;
+  logic [7:0] generate_held;
+  logic [7:0] propagate_held;
+  logic       top_held;
+  logic [8:1] carry;
+
+  // bit terms
+  assign half_sum = act_byte ^ addend[7:0];
+  assign tree_generate[0] = act_byte & addend[7:0];
+  assign tree_propagate[0] = act_byte | addend[7:0];
+
+  // bit 8: the addend's in UINT8 mode, the sign in INT8 mode, where no carry arises
+  assign top = act_mode ? addend[8] : act_byte[7];
+
+  // carry tree: at each level, bit i with bit `level` of i set takes in the group below it,
+  // so that after three levels bit i covers bits i down to 0
+  for (genvar level = 0; level < LEVELS; level++) begin : g_level
+    logic [7:0] generate_in;
+    logic [7:0] propagate_in;
+
+    if (level == LEVELS_AHEAD) begin : g_held
+      assign generate_in = generate_held;
+      assign propagate_in = propagate_held;
+    end else begin : g_tree
+      assign generate_in = tree_generate[level];
+      assign propagate_in = tree_propagate[level];
+    end
+
+    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
+      if (((bit_index >> level) % 2) == 1) begin : g_combine
+        localparam int LOWER = ((bit_index >> level) << level) - 1;
+
+        assign tree_generate[level+1][bit_index] = generate_in[bit_index]
+            | (propagate_in[bit_index] & generate_in[LOWER]);
+        assign tree_propagate[level+1][bit_index] = propagate_in[bit_index] & propagate_in[LOWER];
+      end else begin : g_pass
+        assign tree_generate[level+1][bit_index] = generate_in[bit_index];
+        assign tree_propagate[level+1][bit_index] = propagate_in[bit_index];
+      end
+    end
+  end
+
+  // row input register
+  always_ff @(posedge clk) begin
+    half_sum_held <= half_sum;
+    generate_held <= tree_generate[LEVELS_AHEAD];
+    propagate_held <= tree_propagate[LEVELS_AHEAD];
+    top_held <= top;
+  end
+
+  // sum bits
+  if (LEVELS_AHEAD == LEVELS) begin : g_carry_held
+    assign carry = generate_held;
+  end else begin : g_carry_tree
+    assign carry = tree_generate[LEVELS];
+  end
+
+  assign row_act = {top_held ^ carry[8], half_sum_held ^ {carry[7:1], 1'b0}};
+
+endmodule
diff -ruN a/rtl/tile/ssa_tile.sv b/rtl/tile/ssa_tile.sv
--- a/rtl/tile/ssa_tile.sv
+++ b/rtl/tile/ssa_tile.sv
@@ -53,6 +53,8 @@
   logic                          load_valid;
   logic [2:0]                    load_row;
   logic                          swap;
+  logic                          act_mode;
+  logic [7:0]                    zero_point;
   logic [COLUMNS*PSUM_WIDTH-1:0] psum;
   logic                          step_sample_valid;
   logic                          step_block_valid;
@@ -91,6 +93,8 @@
     .load_valid          (load_valid),
     .load_row            (load_row),
     .swap                (swap),
+    .act_mode            (act_mode),
+    .zero_point          (zero_point),
     .step_sample_valid   (step_sample_valid),
     .step_block_valid    (step_block_valid),
     .step_first          (step_first),
@@ -126,6 +130,8 @@
     .rst          (rst),
     .scan_en      (scan_en),
     .act_data     (act_data[8*ROWS-1:0]),
+    .act_mode     (act_mode),
+    .zero_point   (zero_point),
     .load_valid   (load_valid),
     .load_row     (load_row),
     .load_weights (buffer_read_data),
diff -ruN a/rtl/tile/ssa_tile_control.sv b/rtl/tile/ssa_tile_control.sv
--- a/rtl/tile/ssa_tile_control.sv
+++ b/rtl/tile/ssa_tile_control.sv
@@ -32,6 +32,9 @@
   output logic [2:0]  load_row,
   output logic        swap,
 
+  output logic        act_mode,
+  output logic [7:0]  zero_point,
+
   output logic        step_sample_valid,
   output logic        step_block_valid,
   output logic        step_first,
@@ -43,6 +46,7 @@
   localparam int STEP_STAGES = ROWS + 2;
 
   logic                   write_valid;
+  logic                   register_write;
   logic [9:0]             write_address;
   logic                   prefetch;
   logic [5:0]             prefetch_block;
@@ -79,6 +83,18 @@
   assign buffer_write_select = write_address[8];
   assign map_write = write_valid && write_address[9:6] == 4'b1000;
   assign write_word = write_address[7:0];
+  assign register_write = write_valid && write_address == TILE_REGISTER_ADDRESS;
+
+  // tile register, activation mode and zero point of the row inputs
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      act_mode <= 1'b0;
+      zero_point <= '0;
+    end else if (register_write) begin
+      act_mode <= write_data[8];
+      zero_point <= write_data[7:0];
+    end
+  end
 
   // map entry read in the prefetch cycle
   assign map_read = prefetch;
@@ -184,11 +200,15 @@
   end
 
   // registers power up at random and the reset reaches them a few edges later,
-  // so the checks wait for the first reset
-  logic reset_seen = 1'b0;
+  // so the checks wait for the first reset. A random start can also give rst a
+  // pulse of an edge or two ahead of the real reset, so the reset counts only
+  // once it has been held for three edges
+  logic [1:0] reset_edges = 2'd0;
+  logic       reset_seen = 1'b0;
 
   always_ff @(posedge clk) begin
-    reset_seen <= reset_seen | rst;
+    reset_edges <= rst ? reset_edges + 2'd1 - 2'(reset_edges == 2'd3) : 2'd0;
+    reset_seen <= reset_seen | (rst && reset_edges == 2'd2);
   end
 
   always_ff @(posedge clk) begin
@@ -196,6 +216,7 @@
       assert (!(map_write && map_read));
       assert (!(buffer_write && buffer_read && buffer_write_select == buffer_read_select));
       assert (!(prefetch && buffer_read));
+      assert (!(register_write && act_valid));
       assert (swap_done == (sample_valid_pipe[0] && step_pipe[0][7] && step_pipe[0][4:0] == '0));
     end
   end
diff -ruN a/rtl/top/ssa_block_sequencer.sv b/rtl/top/ssa_block_sequencer.sv
--- a/rtl/top/ssa_block_sequencer.sv
+++ b/rtl/top/ssa_block_sequencer.sv
@@ -9,6 +9,10 @@
   input  logic                   start_command,
   input  logic                   drain_command,
 
+  // row input settings from the register file
+  input  logic [7:0]             zero_point,
+  input  logic                   act_mode,
+
   // segment tables and commits from the load unpack
   input  logic [TILES-1:0]       segment_write,
   input  logic [TILES-1:0]       segment_buffer,
@@ -33,6 +37,11 @@
   output logic [TILES-1:0]       prefetch_valid,
   output logic [TILES-1:0][5:0]  prefetch_block,
 
+  // row input settings of the pass, for the tile registers
+  output logic                   settings_write,
+  output logic [7:0]             pass_zero_point,
+  output logic                   pass_act_mode,
+
   // state
   output logic [TILES-1:0]       bank_committed,
   output logic [2*TILES-1:0]     buffer_committed,
@@ -182,6 +191,38 @@
   assign drain_active = drain_pending | drain_running;
   assign sweep_running = sweep_busy_seen;
 
+  // row input settings, taken with the start that is queued and kept for its pass
+  logic [7:0] queued_zero_point;
+  logic       queued_act_mode;
+
+  always_ff @(posedge core_clk) begin
+    if (core_reset) begin
+      queued_zero_point <= '0;
+      queued_act_mode <= 1'b0;
+    end else if (new_start) begin
+      queued_zero_point <= zero_point;
+      queued_act_mode <= act_mode;
+    end
+  end
+
+  // a start queued in the cycle that the pending one begins replaces the queued
+  // settings at the same edge, so the beginning pass still takes its own.
+  // the settings go onto the tile write buses in the cycle after the begin and
+  // reach the tile pins 33 cycles ahead of the pass's first bank read.
+  always_ff @(posedge core_clk) begin
+    if (core_reset) begin
+      pass_zero_point <= '0;
+      pass_act_mode <= 1'b0;
+      settings_write <= 1'b0;
+    end else begin
+      if (begin_pass) begin
+        pass_zero_point <= queued_zero_point;
+        pass_act_mode <= queued_act_mode;
+      end
+      settings_write <= begin_pass;
+    end
+  end
+
   // pass state
   logic       deciding;
   logic       first_decision;
diff -ruN a/rtl/top/ssa_load_unpack.sv b/rtl/top/ssa_load_unpack.sv
--- a/rtl/top/ssa_load_unpack.sv
+++ b/rtl/top/ssa_load_unpack.sv
@@ -16,6 +16,10 @@
   input  logic [2*TILES-1:0]     buffer_committed,
   input  logic [TILES-1:0]       prefetch_next,
 
+  // row input settings of the pass, for all tiles at once
+  input  logic                   settings_write,
+  input  logic [8:0]             settings,
+
   // tile write buses
   output logic [TILES-1:0]       wr_valid,
   output logic [TILES-1:0][9:0]  wr_addr,
@@ -111,6 +115,7 @@
     logic [127:0] data;
     logic [1:0]   word;
     logic         open;
+    logic         bus_kind;
     logic         issue;
     logic         last_word;
     logic         head_buffer;
@@ -137,8 +142,11 @@
 
     assign open = (kind == KIND_ACTIVATION) ? ~bank_committed[tile] : ~buffer_committed[2*tile + int'(buffer)];
 
-    // a map write never meets the tile's prefetch, which reads the map
-    assign issue = held_valid[tile] & open & ~((kind == KIND_MAP) & prefetch_next[tile]);
+    assign bus_kind = (kind == KIND_WEIGHT) | (kind == KIND_MAP);
+
+    // a map write never meets the tile's prefetch, which reads the map, and a
+    // weight or map word waits while the settings take the bus
+    assign issue = held_valid[tile] & open & ~((kind == KIND_MAP) & prefetch_next[tile]) & ~(bus_kind & settings_write);
 
     assign last_word = (kind == KIND_ACTIVATION) ? word[0] : (kind == KIND_SEGMENT) | (&word);
 
@@ -165,17 +173,21 @@
       if (core_reset) begin
         wr_valid[tile] <= 1'b0;
       end else begin
-        wr_valid[tile] <= issue & ((kind == KIND_WEIGHT) | (kind == KIND_MAP));
+        wr_valid[tile] <= settings_write | (issue & bus_kind);
       end
     end
 
     always_ff @(posedge core_clk) begin
-      if (kind == KIND_MAP) begin
+      if (settings_write) begin
+        wr_addr[tile] <= TILE_REGISTER_ADDRESS;
+        wr_data[tile] <= 32'(settings);
+      end else if (kind == KIND_MAP) begin
         wr_addr[tile] <= {4'b1000, buffer, address[2:0], word};
+        wr_data[tile] <= data[32*word +: 32];
       end else begin
         wr_addr[tile] <= {1'b0, buffer, address[5:0], word};
+        wr_data[tile] <= data[32*word +: 32];
       end
-      wr_data[tile] <= data[32*word +: 32];
     end
 
     // activation bank
diff -ruN a/rtl/top/ssa_register_file.sv b/rtl/top/ssa_register_file.sv
--- a/rtl/top/ssa_register_file.sv
+++ b/rtl/top/ssa_register_file.sv
@@ -15,6 +15,10 @@
   output logic        start_command,
   output logic        drain_command,
 
+  // row input settings, taken by the sequencer with each start
+  output logic [7:0]  zero_point,
+  output logic        act_mode,
+
   // sequencer state
   input  logic        pass_running,
   input  logic        start_pending,
@@ -94,6 +98,20 @@
 
   always_ff @(posedge core_clk) begin
     if (core_reset) begin
+      zero_point <= '0;
+      act_mode <= 1'b0;
+    end else begin
+      if (write && access_address == ADDRESS_ZERO_POINT) begin
+        zero_point <= access_wdata[7:0];
+      end
+      if (write && access_address == ADDRESS_ACT_MODE) begin
+        act_mode <= access_wdata[0];
+      end
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (core_reset) begin
       scratch <= '0;
     end else if (write && access_address == ADDRESS_SCRATCH) begin
       scratch <= access_wdata;
@@ -121,9 +139,8 @@
       ADDRESS_ERROR: access_rdata = {29'd0, error};
       ADDRESS_COUNT: access_rdata = {drains_ended, passes_ended};
       ADDRESS_PASS_CYCLES: access_rdata = {pass_steps, pass_cycles};
-      // zero point and activation mode are reserved until UINT8 activations
-      ADDRESS_ZERO_POINT: access_rdata = '0;
-      ADDRESS_ACT_MODE: access_rdata = '0;
+      ADDRESS_ZERO_POINT: access_rdata = {24'd0, zero_point};
+      ADDRESS_ACT_MODE: access_rdata = {31'd0, act_mode};
       ADDRESS_SCRATCH: access_rdata = scratch;
       default: access_rdata = '0;
     endcase
diff -ruN a/rtl/top/ssa_top.sv b/rtl/top/ssa_top.sv
--- a/rtl/top/ssa_top.sv
+++ b/rtl/top/ssa_top.sv
@@ -98,6 +98,11 @@
   logic [15:0]      pass_steps;
   logic             err_lane;
   logic             err_slot;
+  logic [7:0]       zero_point;
+  logic             act_mode;
+  logic             settings_write;
+  logic [7:0]       pass_zero_point;
+  logic             pass_act_mode;
 
   ssa_register_file u_register_file (
     .core_clk         (core_clk),
@@ -109,6 +114,8 @@
     .access_rdata     (access_rdata),
     .start_command    (start_command),
     .drain_command    (drain_command),
+    .zero_point       (zero_point),
+    .act_mode         (act_mode),
     .pass_running     (pass_running),
     .start_pending    (start_pending),
     .drain_active     (drain_active),
@@ -150,6 +157,8 @@
     .bank_committed     (bank_committed),
     .buffer_committed   (buffer_committed),
     .prefetch_next      (prefetch_next),
+    .settings_write     (settings_write),
+    .settings           ({pass_act_mode, pass_zero_point}),
     .wr_valid           (wr_valid),
     .wr_addr            (wr_addr),
     .wr_data            (wr_data),
@@ -184,6 +193,8 @@
     .scan_en          (scan_en),
     .start_command    (start_command),
     .drain_command    (drain_command),
+    .zero_point       (zero_point),
+    .act_mode         (act_mode),
     .segment_write    (segment_write),
     .segment_buffer   (segment_buffer),
     .segment_data     (segment_data),
@@ -202,6 +213,9 @@
     .feed_input_block (feed_input_block),
     .prefetch_valid   (prefetch_valid),
     .prefetch_block   (prefetch_block),
+    .settings_write   (settings_write),
+    .pass_zero_point  (pass_zero_point),
+    .pass_act_mode    (pass_act_mode),
     .bank_committed   (bank_committed),
     .buffer_committed (buffer_committed),
     .next_buffer      (next_buffer),
@@ -435,4 +449,94 @@
 
   assign scan_out[23:20] = '0;
 
+  // registers power up at random and the reset reaches them a few edges later,
+  // so the checks wait for the first reset
+  logic reset_seen = 1'b0;
+
+  always_ff @(posedge core_clk) begin
+    reset_seen <= reset_seen | core_reset;
+  end
+
+  // settings of each pass, followed from the register port one cycle late
+  logic       start_seen;
+  logic       start_waited;
+  logic       pass_idle;
+  logic [8:0] settings_written;
+  logic       pass_began;
+  logic       start_taken;
+  logic [8:0] expected_queued;
+  logic [8:0] expected_pass;
+
+  always_ff @(posedge core_clk) begin
+    if (core_reset) begin
+      start_seen <= 1'b0;
+    end else begin
+      start_seen <= start_command;
+    end
+    start_waited <= start_pending;
+    pass_idle <= ~pass_running;
+    settings_written <= {act_mode, zero_point};
+  end
+
+  assign pass_began = pass_idle & pass_running;
+  assign start_taken = start_seen & (~start_waited | pass_began);
+
+  always_ff @(posedge core_clk) begin
+    if (core_reset) begin
+      expected_queued <= '0;
+      expected_pass <= '0;
+    end else begin
+      if (start_taken) begin
+        expected_queued <= settings_written;
+      end
+      if (pass_began) begin
+        expected_pass <= expected_queued;
+      end
+    end
+  end
+
+  // samples from the bank read address register to the tile pins
+  logic [3:0]       feed_history;
+  logic [TILES-1:0] register_at_pins;
+  logic [TILES-1:0] register_matches;
+  logic             register_sent;
+
+  always_ff @(posedge core_clk) begin
+    if (core_reset) begin
+      feed_history <= '0;
+    end else begin
+      feed_history <= {feed_history[2:0], feed_valid};
+    end
+  end
+
+  for (genvar tile = 0; tile < TILES; tile++) begin : g_register_check
+    assign register_at_pins[tile] = wr_valid[tile] && wr_addr[tile] == TILE_REGISTER_ADDRESS;
+    assign register_matches[tile] = wr_data[tile][8:0] == expected_pass;
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (core_reset || !pass_running) begin
+      register_sent <= 1'b0;
+    end else if (register_at_pins[0]) begin
+      register_sent <= 1'b1;
+    end
+  end
+
+  // the tile register takes the write one cycle after the pins, so the sample
+  // that reaches the pins in that cycle counts too. it is in the bank read data
+  // register when the write is at the pins.
+  always_ff @(posedge core_clk) begin
+    if (reset_seen && !core_reset) begin
+      if (register_at_pins != '0) begin
+        assert (register_at_pins == '1);
+        assert (feed_history == '0);
+        assert (pass_running && !register_sent);
+        assert (register_matches == '1);
+      end
+      if (feed_valid) begin
+        assert (register_sent);
+      end
+    end
+  end
+
 endmodule
diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -11,6 +11,7 @@
     "rtl/tile/ssa_column_map.sv",
     "rtl/tile/ssa_pe.sv",
     "rtl/tile/ssa_pe_array.sv",
+    "rtl/tile/ssa_row_input.sv",
     "rtl/tile/ssa_tile.sv",
     "rtl/tile/ssa_tile_control.sv",
     "rtl/tile/ssa_tile_output.sv",
