module ssa_cfg_bridge (
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        core_reset,
  input  logic        cfg_reset,
  input  logic        bridge_reset,

  // register port
  input  logic        cfg_req,
  input  logic        cfg_we,
  // the byte offset within a register is not decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] cfg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // core-side access
  output logic        access,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  logic        request_cfg;
  logic        request_core;
  logic        take;
  logic        armed;
  logic        acknowledge_core;
  logic [31:0] read_data_core;
  logic        acknowledge_cfg;
  logic        acknowledge_seen;

  // request, cfg side
  // the request path has no reset. a request that the master holds through a cfg
  // reset then still reads high in the core, where it waits for the master to drop it.
  always_ff @(posedge cfg_clk) begin
    request_cfg <= cfg_req;
  end

  ssa_sync u_request_sync (
    .clk      (core_clk),
    .rst      (1'b0),
    .async_in (request_cfg),
    .sync_out (request_core)
  );

  // take and acknowledge, core side
  // a request is not taken during a core reset, but one already taken is
  // acknowledged, so these flops follow only the cfg reset. after a cfg reset
  // the request must be seen low before the next one is taken, so an access that
  // was taken before the reset is not done again for the same request.
  assign take = request_core & armed & ~access & ~acknowledge_core & ~core_reset;

  always_ff @(posedge core_clk) begin
    if (bridge_reset) begin
      access <= 1'b0;
      armed <= 1'b0;
      acknowledge_core <= 1'b0;
    end else begin
      access <= take;
      if (!request_core) begin
        armed <= 1'b1;
      end
      if (access) begin
        acknowledge_core <= 1'b1;
      end else if (!request_core) begin
        acknowledge_core <= 1'b0;
      end
    end
  end

  // held request fields
  always_ff @(posedge core_clk) begin
    if (take) begin
      access_write <= cfg_we;
      access_address <= cfg_addr[11:2];
      access_wdata <= cfg_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (access && !access_write) begin
      read_data_core <= access_rdata;
    end
  end

  // acknowledge, cfg side
  ssa_sync u_acknowledge_sync (
    .clk      (cfg_clk),
    .rst      (cfg_reset),
    .async_in (acknowledge_core),
    .sync_out (acknowledge_cfg)
  );

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      acknowledge_seen <= 1'b0;
    end else begin
      acknowledge_seen <= acknowledge_cfg;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (acknowledge_cfg && !acknowledge_seen) begin
      cfg_rdata <= read_data_core;
    end
  end

  // falls with the synchronized cfg reset, a cycle ahead of acknowledge_seen
  assign cfg_ack = acknowledge_seen & ~cfg_reset;

endmodule
