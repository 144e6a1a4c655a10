module ssa_reset_control (
  input  logic       core_clk,
  input  logic       cfg_clk,
  input  logic       core_rst_n,
  input  logic       cfg_rst_n,
  output logic       core_reset,
  output logic       cfg_reset,
  output logic       bridge_reset,
  output logic       drain_reset,
  output logic [3:0] tile_reset,
  output logic       merge_reset
);

  ssa_reset_sync u_core_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst_sync    (core_reset)
  );

  ssa_reset_sync u_cfg_sync (
    .clk         (cfg_clk),
    .rst_n_async (cfg_rst_n),
    .rst_sync    (cfg_reset)
  );

  // the core side of the register-port handshake follows the cfg reset
  ssa_reset_sync u_bridge_sync (
    .clk         (core_clk),
    .rst_n_async (cfg_rst_n),
    .rst_sync    (bridge_reset)
  );

  // the drain port sits in the east band, a die width from the other
  // synchronizers, so it gets its own to keep its reset paths local
  ssa_reset_sync u_drain_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst_sync    (drain_reset)
  );

  // partition resets, one register each
  always_ff @(posedge core_clk) begin
    tile_reset <= {4{core_reset}};
    merge_reset <= core_reset;
  end

endmodule
