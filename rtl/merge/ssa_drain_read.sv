module ssa_drain_read
  import ssa_pkg::*;
  import ssa_merge_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                drain_start,
  input  logic                                drain_ready,
  input  logic [BANKS-1:0][WORD_WIDTH-1:0]    read_data,
  output logic [BANKS-1:0]                    bank_read,
  output logic [BANKS-1:0]                    bank_clear,
  output logic [BANKS-1:0][ADDRESS_WIDTH-1:0] bank_address,
  output logic                                drain_valid,
  output logic                                drain_last,
  output logic [BEAT_WIDTH-1:0]               drain_data,
  output logic                                drain_busy
);

  // four beats cover the loop from a read to the pop that frees its entry
  localparam int QUEUE_DEPTH = 4;

  logic                  ready;
  logic [9:0]            beat;
  logic [2:0]            in_flight;
  logic                  issue;
  logic                  pop;
  logic                  finish;

  logic                  first_valid;
  logic [1:0]            first_group;
  logic [1:0]            first_slot;
  logic [4:0]            first_sample;
  logic                  first_last;
  logic                  second_valid;
  logic [1:0]            second_group;
  logic                  second_half;
  logic                  second_last;
  logic                  third_valid;
  logic [1:0]            third_group;
  logic                  third_half;
  logic                  third_last;

  logic [WORD_WIDTH-1:0] lower_even_word;
  logic [WORD_WIDTH-1:0] lower_odd_word;
  logic [WORD_WIDTH-1:0] upper_even_word;
  logic [WORD_WIDTH-1:0] upper_odd_word;
  logic [WORD_WIDTH-1:0] lower_lanes;
  logic [BEAT_WIDTH-1:0] entry_next;
  logic [BEAT_WIDTH-1:0] entry_data [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] entry_last;
  logic [2:0]            write_pointer;
  logic [2:0]            read_pointer;

  // flow control
  assign pop = ready & (write_pointer != read_pointer);
  assign issue = drain_busy & ~beat[9] & ((in_flight != 3'(QUEUE_DEPTH)) | pop);
  assign finish = third_valid & third_last;

  // drain_start sets drain_busy directly so that it is high in the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      drain_busy <= 1'b0;
      beat <= '0;
      in_flight <= '0;
    end else begin
      ready <= drain_ready;
      drain_busy <= drain_start | (drain_busy & ~finish);
      if (finish) begin
        beat <= '0;
      end else if (issue) begin
        beat <= beat + 1'b1;
      end
      in_flight <= in_flight + 3'(issue) - 3'(pop);
    end
  end

  // beat d is sample d[8:4], slot d[3:2], banks 2*d[1:0] and 2*d[1:0]+1
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (first_valid && first_group == 2'(bank / 2)) begin
        bank_read[bank] = 1'b1;
        bank_clear[bank] = first_sample[0];
        bank_address[bank] = {1'b1, first_slot, first_sample[4:1]};
      end else begin
        bank_read[bank] = issue & (beat[1:0] == 2'(bank / 2));
        bank_clear[bank] = beat[4];
        bank_address[bank] = {1'b0, beat[3:2], beat[8:5]};
      end
    end
  end

  // read pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      third_valid <= 1'b0;
    end else begin
      first_valid <= issue;
      second_valid <= first_valid;
      third_valid <= second_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_group <= beat[1:0];
    first_slot <= beat[3:2];
    first_sample <= beat[8:4];
    first_last <= &beat[8:0];
    second_group <= first_group;
    second_half <= first_sample[0];
    second_last <= first_last;
    third_group <= second_group;
    third_half <= second_half;
    third_last <= second_last;
  end

  // lane bit 0 words arrive one cycle ahead of lane bit 1
  always_comb begin
    lower_even_word = read_data[0];
    lower_odd_word = read_data[1];
    upper_even_word = read_data[0];
    upper_odd_word = read_data[1];
    for (int group = 1; group < BANKS / 2; group++) begin
      if (second_group == 2'(group)) begin
        lower_even_word = read_data[2*group];
        lower_odd_word = read_data[2*group+1];
      end
      if (third_group == 2'(group)) begin
        upper_even_word = read_data[2*group];
        upper_odd_word = read_data[2*group+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (second_half) begin
      lower_lanes <= {lower_odd_word[WORD_WIDTH-1:ACC_WIDTH], lower_even_word[WORD_WIDTH-1:ACC_WIDTH]};
    end else begin
      lower_lanes <= {lower_odd_word[ACC_WIDTH-1:0], lower_even_word[ACC_WIDTH-1:0]};
    end
  end

  always_comb begin
    if (third_half) begin
      entry_next = {upper_odd_word[WORD_WIDTH-1:ACC_WIDTH], lower_lanes[WORD_WIDTH-1:ACC_WIDTH], upper_even_word[WORD_WIDTH-1:ACC_WIDTH], lower_lanes[ACC_WIDTH-1:0]};
    end else begin
      entry_next = {upper_odd_word[ACC_WIDTH-1:0], lower_lanes[WORD_WIDTH-1:ACC_WIDTH], upper_even_word[ACC_WIDTH-1:0], lower_lanes[ACC_WIDTH-1:0]};
    end
  end

  // output queue
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (third_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (third_valid) begin
      entry_data[write_pointer[1:0]] <= entry_next;
      entry_last[write_pointer[1:0]] <= third_last;
    end
  end

  // drain_valid follows drain_ready by two cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_valid <= 1'b0;
      drain_last <= 1'b0;
    end else begin
      drain_valid <= pop;
      drain_last <= pop & entry_last[read_pointer[1:0]];
    end
  end

  always_ff @(posedge clk) begin
    drain_data <= entry_data[read_pointer[1:0]];
  end

  // registers power up at random and the reset reaches them a few edges later,
  // so the checks wait for the first reset
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | rst;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!(drain_start && drain_busy));
      assert (in_flight <= 3'(QUEUE_DEPTH));
    end
  end

endmodule
