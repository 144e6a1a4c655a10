module ssa_top
  import ssa_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  // load port
  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [11:0]  ld_tag,
  input  logic [127:0] ld_data,

  // drain port
  output logic         dr_valid,
  input  logic         dr_ready,
  output logic         dr_last,
  output logic [127:0] dr_data,

  // register port
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // scan
  input  logic         scan_en,
  // chains 20 to 23 are the top's own, stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0]  scan_out
);

  // resets
  logic             core_reset;
  logic             cfg_reset;
  logic             bridge_reset;
  logic             drain_reset;
  logic [TILES-1:0] tile_reset;
  logic             merge_reset;

  ssa_reset_control u_reset_control (
    .core_clk     (core_clk),
    .cfg_clk      (cfg_clk),
    .core_rst_n   (core_rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .core_reset   (core_reset),
    .cfg_reset    (cfg_reset),
    .bridge_reset (bridge_reset),
    .drain_reset  (drain_reset),
    .tile_reset   (tile_reset),
    .merge_reset  (merge_reset)
  );

  // register port
  logic        access;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  ssa_cfg_bridge u_cfg_bridge (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_reset     (core_reset),
    .cfg_reset      (cfg_reset),
    .bridge_reset   (bridge_reset),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .access         (access),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata)
  );

  logic             start_command;
  logic             drain_command;
  logic             pass_running;
  logic             start_pending;
  logic             drain_active;
  logic             sweep_running;
  logic [TILES-1:0] bank_committed;
  logic [7:0]       buffer_committed;
  logic [TILES-1:0] next_buffer;
  logic             pass_end;
  logic             drain_end;
  logic             command_overrun;
  logic [15:0]      pass_cycles;
  logic [15:0]      pass_steps;
  logic             err_lane;
  logic             err_slot;

  ssa_register_file u_register_file (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .access           (access),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_wdata     (access_wdata),
    .access_rdata     (access_rdata),
    .start_command    (start_command),
    .drain_command    (drain_command),
    .pass_running     (pass_running),
    .start_pending    (start_pending),
    .drain_active     (drain_active),
    .sweep_running    (sweep_running),
    .bank_committed   (bank_committed),
    .buffer_committed (buffer_committed),
    .next_buffer      (next_buffer),
    .pass_end         (pass_end),
    .drain_end        (drain_end),
    .command_overrun  (command_overrun),
    .pass_cycles      (pass_cycles),
    .pass_steps       (pass_steps),
    .err_lane         (err_lane),
    .err_slot         (err_slot)
  );

  // load port
  logic [TILES-1:0]       prefetch_next;
  logic [TILES-1:0]       wr_valid;
  logic [TILES-1:0][9:0]  wr_addr;
  logic [TILES-1:0][31:0] wr_data;
  logic [TILES-1:0]       bank_write;
  logic [TILES-1:0][6:0]  bank_write_address;
  logic [TILES-1:0][63:0] bank_write_data;
  logic [TILES-1:0]       segment_write;
  logic [TILES-1:0]       segment_buffer;
  logic [TILES-1:0][30:0] segment_data;
  logic [TILES-1:0]       commit_bank;
  logic [7:0]             commit_buffer;

  ssa_load_unpack u_load_unpack (
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .ld_valid           (ld_valid),
    .ld_ready           (ld_ready),
    .ld_tag             (ld_tag),
    .ld_data            (ld_data),
    .bank_committed     (bank_committed),
    .buffer_committed   (buffer_committed),
    .prefetch_next      (prefetch_next),
    .wr_valid           (wr_valid),
    .wr_addr            (wr_addr),
    .wr_data            (wr_data),
    .bank_write         (bank_write),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .segment_write      (segment_write),
    .segment_buffer     (segment_buffer),
    .segment_data       (segment_data),
    .commit_bank        (commit_bank),
    .commit_buffer      (commit_buffer)
  );

  // block sequencer
  logic                  pass_done;
  logic                  drain_busy;
  logic                  sweep_busy;
  logic                  drain_start;
  logic                  drain_last_taken;
  logic                  feed_valid;
  logic [4:0]            feed_sample;
  logic                  feed_first;
  logic                  feed_last;
  logic [TILES-1:0]      feed_block_valid;
  logic [TILES-1:0][1:0] feed_input_block;
  logic [TILES-1:0]      prefetch_valid;
  logic [TILES-1:0][5:0] prefetch_block;

  ssa_block_sequencer u_block_sequencer (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .start_command    (start_command),
    .drain_command    (drain_command),
    .segment_write    (segment_write),
    .segment_buffer   (segment_buffer),
    .segment_data     (segment_data),
    .commit_bank      (commit_bank),
    .commit_buffer    (commit_buffer),
    .pass_done        (pass_done),
    .drain_busy       (drain_busy),
    .sweep_busy       (sweep_busy),
    .drain_start      (drain_start),
    .drain_last_taken (drain_last_taken),
    .feed_valid       (feed_valid),
    .feed_sample      (feed_sample),
    .feed_first       (feed_first),
    .feed_last        (feed_last),
    .feed_block_valid (feed_block_valid),
    .feed_input_block (feed_input_block),
    .prefetch_valid   (prefetch_valid),
    .prefetch_block   (prefetch_block),
    .bank_committed   (bank_committed),
    .buffer_committed (buffer_committed),
    .next_buffer      (next_buffer),
    .pass_running     (pass_running),
    .start_pending    (start_pending),
    .drain_active     (drain_active),
    .sweep_running    (sweep_running),
    .pass_end         (pass_end),
    .drain_end        (drain_end),
    .command_overrun  (command_overrun),
    .pass_cycles      (pass_cycles),
    .pass_steps       (pass_steps)
  );

  // activation banks and strip feed
  logic [TILES-1:0]       bank_read;
  logic [TILES-1:0][6:0]  bank_read_address;
  logic [TILES-1:0][63:0] bank_read_data;
  logic [TILES-1:0]       pf_valid;
  logic [TILES-1:0][5:0]  pf_block;
  logic [TILES-1:0]       act_valid;
  logic [TILES-1:0]       act_block_valid;
  logic [TILES-1:0]       act_first;
  logic [TILES-1:0]       act_last;
  logic [TILES-1:0][4:0]  act_sample;
  logic [TILES-1:0][63:0] act_data;

  for (genvar tile = 0; tile < TILES; tile++) begin : g_bank
    ssa_regfile_128x64 u_bank (
      .clk   (core_clk),
      .read  (bank_read[tile]),
      .raddr (bank_read_address[tile]),
      .rdata (bank_read_data[tile]),
      .write (bank_write[tile]),
      .waddr (bank_write_address[tile]),
      .wdata (bank_write_data[tile]),
      .wmask ({64{1'b1}})
    );
  end

  ssa_strip_feed u_strip_feed (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .feed_valid        (feed_valid),
    .feed_sample       (feed_sample),
    .feed_first        (feed_first),
    .feed_last         (feed_last),
    .feed_block_valid  (feed_block_valid),
    .feed_input_block  (feed_input_block),
    .prefetch_valid    (prefetch_valid),
    .prefetch_block    (prefetch_block),
    .bank_read         (bank_read),
    .bank_read_address (bank_read_address),
    .bank_read_data    (bank_read_data),
    .prefetch_next     (prefetch_next),
    .pf_valid          (pf_valid),
    .pf_block          (pf_block),
    .act_valid         (act_valid),
    .act_block_valid   (act_block_valid),
    .act_first         (act_first),
    .act_last          (act_last),
    .act_sample        (act_sample),
    .act_data          (act_data)
  );

  // tiles
  logic [TILES-1:0][3:0]  out_valid;
  logic [TILES-1:0][7:0]  out_slot;
  logic [TILES-1:0][15:0] out_lane;
  logic [TILES-1:0][79:0] out_psum;
  logic [TILES-1:0]       out_step_valid;
  logic [TILES-1:0]       out_first;
  logic [TILES-1:0]       out_last;
  logic [TILES-1:0][4:0]  out_sample;

  ssa_tile u_tile0 (
    .core_clk        (core_clk),
    .rst             (tile_reset[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .wr_valid        (wr_valid[0]),
    .wr_addr         (wr_addr[0]),
    .wr_data         (wr_data[0]),
    .pf_valid        (pf_valid[0]),
    .pf_block        (pf_block[0]),
    .act_valid       (act_valid[0]),
    .act_block_valid (act_block_valid[0]),
    .act_first       (act_first[0]),
    .act_last        (act_last[0]),
    .act_sample      (act_sample[0]),
    .act_data        (act_data[0]),
    .out_valid       (out_valid[0]),
    .out_slot        (out_slot[0]),
    .out_lane        (out_lane[0]),
    .out_psum        (out_psum[0]),
    .out_step_valid  (out_step_valid[0]),
    .out_first       (out_first[0]),
    .out_last        (out_last[0]),
    .out_sample      (out_sample[0])
  );

  ssa_tile u_tile1 (
    .core_clk        (core_clk),
    .rst             (tile_reset[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .wr_valid        (wr_valid[1]),
    .wr_addr         (wr_addr[1]),
    .wr_data         (wr_data[1]),
    .pf_valid        (pf_valid[1]),
    .pf_block        (pf_block[1]),
    .act_valid       (act_valid[1]),
    .act_block_valid (act_block_valid[1]),
    .act_first       (act_first[1]),
    .act_last        (act_last[1]),
    .act_sample      (act_sample[1]),
    .act_data        (act_data[1]),
    .out_valid       (out_valid[1]),
    .out_slot        (out_slot[1]),
    .out_lane        (out_lane[1]),
    .out_psum        (out_psum[1]),
    .out_step_valid  (out_step_valid[1]),
    .out_first       (out_first[1]),
    .out_last        (out_last[1]),
    .out_sample      (out_sample[1])
  );

  ssa_tile u_tile2 (
    .core_clk        (core_clk),
    .rst             (tile_reset[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .wr_valid        (wr_valid[2]),
    .wr_addr         (wr_addr[2]),
    .wr_data         (wr_data[2]),
    .pf_valid        (pf_valid[2]),
    .pf_block        (pf_block[2]),
    .act_valid       (act_valid[2]),
    .act_block_valid (act_block_valid[2]),
    .act_first       (act_first[2]),
    .act_last        (act_last[2]),
    .act_sample      (act_sample[2]),
    .act_data        (act_data[2]),
    .out_valid       (out_valid[2]),
    .out_slot        (out_slot[2]),
    .out_lane        (out_lane[2]),
    .out_psum        (out_psum[2]),
    .out_step_valid  (out_step_valid[2]),
    .out_first       (out_first[2]),
    .out_last        (out_last[2]),
    .out_sample      (out_sample[2])
  );

  ssa_tile u_tile3 (
    .core_clk        (core_clk),
    .rst             (tile_reset[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .wr_valid        (wr_valid[3]),
    .wr_addr         (wr_addr[3]),
    .wr_data         (wr_data[3]),
    .pf_valid        (pf_valid[3]),
    .pf_block        (pf_block[3]),
    .act_valid       (act_valid[3]),
    .act_block_valid (act_block_valid[3]),
    .act_first       (act_first[3]),
    .act_last        (act_last[3]),
    .act_sample      (act_sample[3]),
    .act_data        (act_data[3]),
    .out_valid       (out_valid[3]),
    .out_slot        (out_slot[3]),
    .out_lane        (out_lane[3]),
    .out_psum        (out_psum[3]),
    .out_step_valid  (out_step_valid[3]),
    .out_first       (out_first[3]),
    .out_last        (out_last[3]),
    .out_sample      (out_sample[3])
  );

  // merge
  logic         drain_valid;
  logic         drain_ready;
  logic         drain_last;
  logic [127:0] drain_data;

  ssa_merge u_merge (
    .core_clk      (core_clk),
    .rst           (merge_reset),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16]),
    .in_valid      (out_valid),
    .in_slot       (out_slot),
    .in_lane       (out_lane),
    .in_psum       (out_psum),
    .in_step_valid (out_step_valid),
    .in_first      (out_first),
    .in_last       (out_last),
    .in_sample     (out_sample),
    .drain_start   (drain_start),
    .drain_valid   (drain_valid),
    .drain_ready   (drain_ready),
    .drain_last    (drain_last),
    .drain_data    (drain_data),
    .drain_busy    (drain_busy),
    .sweep_busy    (sweep_busy),
    .pass_done     (pass_done),
    .err_lane      (err_lane),
    .err_slot      (err_slot)
  );

  // drain port
  ssa_drain_port u_drain_port (
    .core_clk    (core_clk),
    .core_reset  (drain_reset),
    .scan_en     (scan_en),
    .drain_valid (drain_valid),
    .drain_last  (drain_last),
    .drain_data  (drain_data),
    .drain_ready (drain_ready),
    .last_taken  (drain_last_taken),
    .dr_valid    (dr_valid),
    .dr_ready    (dr_ready),
    .dr_last     (dr_last),
    .dr_data     (dr_data)
  );

  assign scan_out[23:20] = '0;

endmodule
