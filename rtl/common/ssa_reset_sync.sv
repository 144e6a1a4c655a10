module ssa_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_sync
);

  logic catch1_n;
  logic catch2_n;
  logic stage1_n;
  logic stage2_n;

  // only the catch flops are cleared asynchronously, and they stay off the scan
  // chains. both edges of the reset then pass two flops of the clock, so the logic
  // that uses rst_sync never sees it change inside a setup window. two catch flops
  // keep even a pulse that no clock edge samples asserted for two cycles.
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      catch1_n <= 1'b0;
      catch2_n <= 1'b0;
    end else begin
      catch1_n <= 1'b1;
      catch2_n <= catch1_n;
    end
  end

  always_ff @(posedge clk) begin
    stage1_n <= catch2_n;
    stage2_n <= stage1_n;
  end

  assign rst_sync = ~stage2_n;

endmodule
