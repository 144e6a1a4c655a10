module ssa_register_file
  import ssa_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_reset,

  // access from the register port
  input  logic        access,
  input  logic        access_write,
  input  logic [9:0]  access_address,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,

  // commands
  output logic        start_command,
  output logic        drain_command,

  // sequencer state
  input  logic        pass_running,
  input  logic        start_pending,
  input  logic        drain_active,
  input  logic        sweep_running,
  input  logic [3:0]  bank_committed,
  input  logic [7:0]  buffer_committed,
  input  logic [3:0]  next_buffer,
  input  logic        pass_end,
  input  logic        drain_end,
  input  logic        command_overrun,
  input  logic [15:0] pass_cycles,
  input  logic [15:0] pass_steps,

  // merge errors
  input  logic        err_lane,
  input  logic        err_slot
);

  // word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_COMMAND = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_ERROR = 10'h003;
  localparam logic [9:0] ADDRESS_COUNT = 10'h004;
  localparam logic [9:0] ADDRESS_PASS_CYCLES = 10'h005;
  localparam logic [9:0] ADDRESS_ZERO_POINT = 10'h008;
  localparam logic [9:0] ADDRESS_ACT_MODE = 10'h009;
  localparam logic [9:0] ADDRESS_SCRATCH = 10'h00F;

  logic        write;
  logic [2:0]  error;
  logic [15:0] passes_ended;
  logic [15:0] drains_ended;
  logic [31:0] scratch;
  logic [31:0] status;

  assign write = access & access_write;

  assign start_command = write & (access_address == ADDRESS_COMMAND) & access_wdata[0];
  assign drain_command = write & (access_address == ADDRESS_COMMAND) & access_wdata[1];

  // sticky errors, a new error wins over a clear
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      error <= '0;
    end else begin
      if (write && access_address == ADDRESS_ERROR) begin
        error <= error & ~access_wdata[2:0];
      end
      if (err_lane) begin
        error[0] <= 1'b1;
      end
      if (err_slot) begin
        error[1] <= 1'b1;
      end
      if (command_overrun) begin
        error[2] <= 1'b1;
      end
    end
  end

  // pass and drain counts
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      passes_ended <= '0;
      drains_ended <= '0;
    end else begin
      if (pass_end) begin
        passes_ended <= passes_ended + 16'd1;
      end
      if (drain_end) begin
        drains_ended <= drains_ended + 16'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      scratch <= '0;
    end else if (write && access_address == ADDRESS_SCRATCH) begin
      scratch <= access_wdata;
    end
  end

  assign status = {
    8'd0,
    next_buffer,
    buffer_committed,
    bank_committed,
    3'd0,
    |error,
    sweep_running,
    drain_active,
    start_pending,
    pass_running
  };

  // read
  always_comb begin
    case (access_address)
      ADDRESS_ID: access_rdata = {ID_CODE, 8'(REVISION), 8'(ROWS)};
      ADDRESS_STATUS: access_rdata = status;
      ADDRESS_ERROR: access_rdata = {29'd0, error};
      ADDRESS_COUNT: access_rdata = {drains_ended, passes_ended};
      ADDRESS_PASS_CYCLES: access_rdata = {pass_steps, pass_cycles};
      // zero point and activation mode are reserved until UINT8 activations
      ADDRESS_ZERO_POINT: access_rdata = '0;
      ADDRESS_ACT_MODE: access_rdata = '0;
      ADDRESS_SCRATCH: access_rdata = scratch;
      default: access_rdata = '0;
    endcase
  end

endmodule
