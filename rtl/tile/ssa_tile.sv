module ssa_tile
  import ssa_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          rst,
  input  logic                          scan_en,
  // chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                    scan_out,

  input  logic                          wr_valid,
  input  logic [9:0]                    wr_addr,
  input  logic [31:0]                   wr_data,

  input  logic                          pf_valid,
  input  logic [5:0]                    pf_block,
  input  logic                          act_valid,
  input  logic                          act_block_valid,
  input  logic                          act_first,
  input  logic                          act_last,
  input  logic [4:0]                    act_sample,
  // bytes of rows from ROWS up are unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                   act_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [COLUMNS-1:0]            out_valid,
  output logic [2*COLUMNS-1:0]          out_slot,
  output logic [4*COLUMNS-1:0]          out_lane,
  output logic [COLUMNS*PSUM_WIDTH-1:0] out_psum,
  output logic                          out_step_valid,
  output logic                          out_first,
  output logic                          out_last,
  output logic [4:0]                    out_sample
);

  localparam int LATENCY = ROWS + 3;

  logic [7:0]                    write_word;
  logic [31:0]                   write_data;
  logic                          buffer_write;
  logic                          buffer_write_select;
  logic                          buffer_read;
  logic                          buffer_read_select;
  logic [7:0]                    buffer_read_address;
  logic [31:0]                   buffer_read_data;
  logic                          map_write;
  logic                          map_read;
  logic [5:0]                    map_read_entry;
  logic [27:0]                   map_read_data;
  logic                          load_valid;
  logic [2:0]                    load_row;
  logic                          swap;
  logic [COLUMNS*PSUM_WIDTH-1:0] psum;
  logic                          step_sample_valid;
  logic                          step_block_valid;
  logic                          step_first;
  logic                          step_last;
  logic [4:0]                    step_sample;
  logic [27:0]                   step_map;

  assign scan_out = '0;

  ssa_tile_control u_control (
    .clk                 (core_clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .wr_valid            (wr_valid),
    .wr_addr             (wr_addr),
    .wr_data             (wr_data),
    .pf_valid            (pf_valid),
    .pf_block            (pf_block),
    .act_valid           (act_valid),
    .act_block_valid     (act_block_valid),
    .act_first           (act_first),
    .act_last            (act_last),
    .act_sample          (act_sample),
    .write_word          (write_word),
    .write_data          (write_data),
    .buffer_write        (buffer_write),
    .buffer_write_select (buffer_write_select),
    .buffer_read         (buffer_read),
    .buffer_read_select  (buffer_read_select),
    .buffer_read_address (buffer_read_address),
    .map_write           (map_write),
    .map_read            (map_read),
    .map_read_entry      (map_read_entry),
    .map_read_data       (map_read_data),
    .load_valid          (load_valid),
    .load_row            (load_row),
    .swap                (swap),
    .step_sample_valid   (step_sample_valid),
    .step_block_valid    (step_block_valid),
    .step_first          (step_first),
    .step_last           (step_last),
    .step_sample         (step_sample),
    .step_map            (step_map)
  );

  ssa_weight_buffer u_weight_buffer (
    .clk           (core_clk),
    .write         (buffer_write),
    .write_buffer  (buffer_write_select),
    .write_address (write_word),
    .write_data    (write_data),
    .read          (buffer_read),
    .read_buffer   (buffer_read_select),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data)
  );

  ssa_column_map u_column_map (
    .clk         (core_clk),
    .write       (map_write),
    .write_entry (write_word[5:0]),
    .write_data  (write_data[27:0]),
    .read        (map_read),
    .read_entry  (map_read_entry),
    .read_data   (map_read_data)
  );

  ssa_pe_array u_pe_array (
    .clk          (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .act_data     (act_data[8*ROWS-1:0]),
    .load_valid   (load_valid),
    .load_row     (load_row),
    .load_weights (buffer_read_data),
    .swap         (swap),
    .psum         (psum)
  );

  ssa_tile_output u_output (
    .clk               (core_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .psum              (psum),
    .step_sample_valid (step_sample_valid),
    .step_block_valid  (step_block_valid),
    .step_first        (step_first),
    .step_last         (step_last),
    .step_sample       (step_sample),
    .step_map          (step_map),
    .out_valid         (out_valid),
    .out_slot          (out_slot),
    .out_lane          (out_lane),
    .out_psum          (out_psum),
    .out_step_valid    (out_step_valid),
    .out_first         (out_first),
    .out_last          (out_last),
    .out_sample        (out_sample)
  );

  // latency from the act pins to the out pins
  logic [LATENCY-1:0] history_valid;
  logic [7:0]         history_fields [LATENCY];
  logic [7:0]         pin_fields;

  assign pin_fields = act_valid ? {act_block_valid, act_first, act_last, act_sample} : '0;

  always_ff @(posedge core_clk) begin
    history_fields[0] <= pin_fields;
    for (int stage = 1; stage < LATENCY; stage++) begin
      history_fields[stage] <= history_fields[stage-1];
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      history_valid <= '0;
    end else begin
      history_valid <= {history_valid[LATENCY-2:0], act_valid};
    end
  end

  // registers power up at random and the reset reaches them a few edges later,
  // so the checks wait for the first reset
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    reset_seen <= reset_seen | rst;
  end

  always_ff @(posedge core_clk) begin
    if (reset_seen && !rst) begin
      if (history_valid[LATENCY-1]) begin
        assert ({out_step_valid, out_first, out_last, out_sample} == history_fields[LATENCY-1]);
      end else begin
        assert (!out_step_valid && out_valid == '0);
      end
    end
  end

endmodule
