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

  // each reset pin is caught once in each clock that uses it: core_rst_n in
  // core_clk, cfg_rst_n in cfg_clk and in core_clk. two synchronizers of one pin
  // and clock can resolve a short pulse in different cycles, and the blocks
  // behind them would then enter and leave reset apart.
  logic core_sync_reset;

  ssa_reset_sync u_core_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst_sync    (core_sync_reset)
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

  // a pulse shorter than a cycle whose fall meets the setup window of the
  // synchronizer's first plain flop leaves the synchronizer for one cycle only.
  // the cycle after the first one of a reset is therefore always a reset
  // cycle, so that the core is in reset for at least two cycles. the edges at
  // which the reset begins and ends are the synchronizer's.
  logic core_sync_previous;
  logic core_sync_before;

  always_ff @(posedge core_clk) begin
    core_sync_previous <= core_sync_reset;
    core_sync_before <= core_sync_previous;
  end

  assign core_reset = core_sync_reset | (core_sync_previous & ~core_sync_before);

  // partition resets, one register each, so the partitions enter and leave
  // reset one cycle after the top's logic. the top's logic is in reset at the
  // first edge of theirs too, since core_reset lasts two cycles at least, so
  // it drops what they send before their reset clears it
  always_ff @(posedge core_clk) begin
    tile_reset <= {4{core_reset}};
    merge_reset <= core_reset;
  end

  // the drain port takes beats from the merge by a handshake, so it stays in
  // reset until the merge's reset has cleared the merge's drain output, and
  // leaves reset one cycle after the top's logic
  assign drain_reset = core_reset | merge_reset;

endmodule
