module ssa_tile_control
  import ssa_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        wr_valid,
  input  logic [9:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        pf_valid,
  input  logic [5:0]  pf_block,
  input  logic        act_valid,
  input  logic        act_block_valid,
  input  logic        act_first,
  input  logic        act_last,
  input  logic [4:0]  act_sample,

  output logic [7:0]  write_word,
  output logic [31:0] write_data,
  output logic        buffer_write,
  output logic        buffer_write_select,
  output logic        buffer_read,
  output logic        buffer_read_select,
  output logic [7:0]  buffer_read_address,
  output logic        map_write,
  output logic        map_read,
  output logic [5:0]  map_read_entry,
  input  logic [27:0] map_read_data,

  output logic        load_valid,
  output logic [2:0]  load_row,
  output logic        swap,

  output logic        step_sample_valid,
  output logic        step_block_valid,
  output logic        step_first,
  output logic        step_last,
  output logic [4:0]  step_sample,
  output logic [27:0] step_map
);

  localparam int STEP_STAGES = ROWS + 2;

  logic                   write_valid;
  logic [9:0]             write_address;
  logic                   prefetch;
  logic [5:0]             prefetch_block;
  logic [5:0]             read_block;
  logic [2:0]             read_row;
  logic                   map_ready;
  logic [4:0]             swap_countdown;
  logic                   swap_done;
  logic                   next_map_clk;
  logic                   step_map_clk;
  logic [27:0]            next_map;
  logic [STEP_STAGES-1:0] sample_valid_pipe;
  logic [7:0]             step_pipe [STEP_STAGES];

  // input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      prefetch <= 1'b0;
    end else begin
      write_valid <= wr_valid;
      prefetch <= pf_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= wr_addr;
    write_data <= wr_data;
    prefetch_block <= pf_block;
  end

  // write decode
  assign buffer_write = write_valid && write_address[9] == 1'b0;
  assign buffer_write_select = write_address[8];
  assign map_write = write_valid && write_address[9:6] == 4'b1000;
  assign write_word = write_address[7:0];

  // map entry read in the prefetch cycle
  assign map_read = prefetch;
  assign map_read_entry = prefetch_block;

  // block words, one row a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_read <= 1'b0;
      map_ready <= 1'b0;
      load_valid <= 1'b0;
    end else begin
      if (prefetch) begin
        buffer_read <= 1'b1;
      end else if (read_row == 3'(ROWS - 1)) begin
        buffer_read <= 1'b0;
      end
      map_ready <= prefetch;
      load_valid <= buffer_read;
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch) begin
      read_block <= prefetch_block;
      read_row <= '0;
    end else if (buffer_read) begin
      read_row <= read_row + 3'd1;
    end
    load_row <= read_row;
  end

  assign buffer_read_select = read_block[5];
  assign buffer_read_address = {read_block[4:0], read_row};

  // row 0 swaps at the edge that loads sample 0 of the step into the row input register
  always_ff @(posedge clk) begin
    if (rst) begin
      swap_countdown <= '0;
      swap <= 1'b0;
    end else begin
      if (prefetch) begin
        swap_countdown <= 5'(SAMPLES - 2);
      end else if (swap_countdown != '0) begin
        swap_countdown <= swap_countdown - 5'd1;
      end
      swap <= swap_countdown == 5'd1;
    end
  end

  // map entry, held until sample 0 of its step reaches the output register
  ssa_clock_gate u_next_map_gate (
    .clk         (clk),
    .enable      (map_ready),
    .test_enable (scan_en),
    .gated_clk   (next_map_clk)
  );

  always_ff @(posedge next_map_clk) begin
    next_map <= map_read_data;
  end

  ssa_clock_gate u_step_map_gate (
    .clk         (clk),
    .enable      (swap),
    .test_enable (scan_en),
    .gated_clk   (step_map_clk)
  );

  always_ff @(posedge step_map_clk) begin
    step_map <= next_map;
  end

  // step fields, from the input register to the output register
  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid_pipe <= '0;
    end else begin
      sample_valid_pipe <= {sample_valid_pipe[STEP_STAGES-2:0], act_valid};
    end
  end

  always_ff @(posedge clk) begin
    step_pipe[0] <= {act_block_valid, act_first, act_last, act_sample};
    for (int stage = 1; stage < STEP_STAGES; stage++) begin
      step_pipe[stage] <= step_pipe[stage-1];
    end
  end

  assign step_sample_valid = sample_valid_pipe[STEP_STAGES-1];
  assign step_block_valid = step_pipe[STEP_STAGES-1][7];
  assign step_first = step_pipe[STEP_STAGES-1][6];
  assign step_last = step_pipe[STEP_STAGES-1][5];
  assign step_sample = step_pipe[STEP_STAGES-1][4:0];

  // request order and prefetch timing
  always_ff @(posedge clk) begin
    if (rst) begin
      swap_done <= 1'b0;
    end else begin
      swap_done <= swap;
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
      assert (!(map_write && map_read));
      assert (!(buffer_write && buffer_read && buffer_write_select == buffer_read_select));
      assert (!(prefetch && buffer_read));
      assert (swap_done == (sample_valid_pipe[0] && step_pipe[0][7] && step_pipe[0][4:0] == '0));
    end
  end

endmodule
