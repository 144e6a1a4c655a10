module ssa_accumulator
  import ssa_pkg::*;
  import ssa_merge_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic [BANKS-1:0]                      accumulate_read,
  input  logic [BANKS-1:0][ADDRESS_WIDTH-1:0]   accumulate_address,
  input  logic [BANKS-1:0][2*SUM_WIDTH-1:0]     addend,
  input  logic [BANKS-1:0]                      drain_read,
  input  logic [BANKS-1:0]                      drain_clear,
  input  logic [BANKS-1:0][ADDRESS_WIDTH-1:0]   drain_address,
  output logic [BANKS-1:0][WORD_WIDTH-1:0]      read_data,
  // latency check
  output logic [BANKS-1:0]                      accumulate_write,
  output logic [BANKS-1:0][ADDRESS_WIDTH-1:0]   write_address,
  output logic                                  sweep_busy
);

  localparam int HIGH_WIDTH = ACC_WIDTH - SUM_WIDTH;

  logic [ADDRESS_WIDTH:0] sweep_count;
  logic                   sweeping;

  // clear sweep after reset
  assign sweeping = ~sweep_count[ADDRESS_WIDTH];

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_count <= '0;
      sweep_busy <= 1'b1;
    end else begin
      if (sweeping) begin
        sweep_count <= sweep_count + 1'b1;
      end
      sweep_busy <= sweeping;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : bank_port

    logic                     read;
    logic                     read_accumulate;
    logic                     read_clear;
    logic [ADDRESS_WIDTH-1:0] read_address;
    logic                     add;
    logic [ADDRESS_WIDTH-1:0] add_address;
    logic [WORD_WIDTH-1:0]    total;
    logic                     write;
    logic [WORD_WIDTH-1:0]    write_data;

    // read port
    always_ff @(posedge clk) begin
      if (rst) begin
        read <= 1'b0;
        read_accumulate <= 1'b0;
        read_clear <= 1'b0;
        add <= 1'b0;
      end else begin
        read <= accumulate_read[bank] | drain_read[bank];
        read_accumulate <= accumulate_read[bank];
        read_clear <= drain_read[bank] & drain_clear[bank];
        add <= read_accumulate;
      end
    end

    always_ff @(posedge clk) begin
      if (drain_read[bank]) begin
        read_address <= drain_address[bank];
      end else begin
        read_address <= accumulate_address[bank];
      end
      add_address <= read_address;
    end

    // accumulate, wrapping at 32 bits
    // with a 22-bit addend the upper 10 bits only move by the carry and the sign.
    // both results are ready before the low add ends, which keeps the bank read and the add in one cycle
    for (genvar half = 0; half < 2; half++) begin : half_adder

      logic [ACC_WIDTH-1:0]  word;
      logic [SUM_WIDTH-1:0]  part;
      logic [SUM_WIDTH:0]    low;
      logic [HIGH_WIDTH-1:0] high;

      assign word = read_data[bank][ACC_WIDTH*half +: ACC_WIDTH];
      assign part = addend[bank][SUM_WIDTH*half +: SUM_WIDTH];
      assign low = {1'b0, word[SUM_WIDTH-1:0]} + {1'b0, part};

      always_comb begin
        case ({part[SUM_WIDTH-1], low[SUM_WIDTH]})
          2'b01: high = word[ACC_WIDTH-1:SUM_WIDTH] + 1'b1;
          2'b10: high = word[ACC_WIDTH-1:SUM_WIDTH] - 1'b1;
          default: high = word[ACC_WIDTH-1:SUM_WIDTH];
        endcase
      end

      assign total[ACC_WIDTH*half +: ACC_WIDTH] = {high, low[SUM_WIDTH-1:0]};

    end

    // write port, zeros for the sweep and the drain clear
    always_ff @(posedge clk) begin
      if (rst) begin
        write <= 1'b0;
        accumulate_write[bank] <= 1'b0;
      end else begin
        write <= sweeping | read_clear | add;
        accumulate_write[bank] <= add;
      end
    end

    always_ff @(posedge clk) begin
      if (sweeping) begin
        write_address[bank] <= sweep_count[ADDRESS_WIDTH-1:0];
      end else if (add) begin
        write_address[bank] <= add_address;
      end else begin
        write_address[bank] <= read_address;
      end
      write_data <= {WORD_WIDTH{add}} & total;
    end

    ssa_regfile_128x64 u_bank (
      .clk   (clk),
      .read  (read),
      .raddr (read_address),
      .rdata (read_data[bank]),
      .write (write),
      .waddr (write_address[bank]),
      .wdata (write_data),
      .wmask ({WORD_WIDTH{1'b1}})
    );

  end

  // registers power up at random and the reset reaches them a few edges later,
  // so the checks wait for the first reset
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | rst;
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : bank_check
    always_ff @(posedge clk) begin
      if (reset_seen && !rst) begin
        assert (!(accumulate_read[bank] && drain_read[bank]));
        assert (!(sweeping && (accumulate_read[bank] || drain_read[bank])));
        assert (!(bank_port[bank].read_clear && bank_port[bank].add));
      end
    end
  end

endmodule
