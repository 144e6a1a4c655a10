module ssa_top_four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CORE_RESET_EDGES = 20;
  localparam int CFG_RESET_EDGES = 4;
  localparam int READ_EDGE = 10;
  localparam int LAST_EDGE = 400;
  localparam logic [11:0] STATUS = 12'h008;

`include "ssa_top_harness.svh"

  // idle ports
  // payloads and register fields are X whenever their valid or request is low,
  // and scan_in is X because scan_en holds the chains out of the function
  initial begin
    ld_valid = 1'b0;
    ld_tag = 'x;
    ld_data = 'x;
    dr_ready = 1'b0;
    cfg_req = 1'b0;
    cfg_we = 1'bx;
    cfg_addr = 'x;
    cfg_wdata = 'x;
    scan_en = 1'b0;
    scan_in = 'x;
  end

  int seed = 7;

  always @(posedge core_clk) begin
    #0.1 dr_ready = $random(seed) & 1;
  end

  // resets
  // both are asserted 0.2 ns after time zero, so that the synchronizers see a
  // falling edge whatever order the processes start in, and each is released
  // just after an edge of its own clock
  initial begin
    core_rst_n = 1'b1;
`ifndef FAULT_NO_CORE_RESET
    #0.2 core_rst_n = 1'b0;
    repeat (CORE_RESET_EDGES) @(posedge core_clk);
    #0.1 core_rst_n = 1'b1;
`endif
  end

  initial begin
    cfg_rst_n = 1'b1;
    #0.2 cfg_rst_n = 1'b0;
`ifndef FAULT_HOLD_CFG_RESET
    repeat (CFG_RESET_EDGES) @(posedge cfg_clk);
    #0.1 cfg_rst_n = 1'b1;
`endif
  end

  // edges of each clock, counted as in the reset table of the interface from the
  // first rising edge after the reset pin falls, and again after it rises
  int core_fall_edge = 0;
  int core_edge = 0;
  int cfg_fall_edge = 0;
  int cfg_edge = 0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      core_edge <= core_edge + 1;
    end else begin
      core_fall_edge <= core_fall_edge + 1;
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_rst_n === 1'b1) begin
      cfg_edge <= cfg_edge + 1;
    end else begin
      cfg_fall_edge <= cfg_fall_edge + 1;
    end
  end

  int errors = 0;

  // Icarus 13 gives $isunknown of a concatenation as 1 even when every bit is known,
  // so the xor reduction is used instead
  function automatic bit unknown(input logic [127:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("FOUR-STATE ERROR at %0.3f ns: %s", $realtime, message);
    end
  endtask

  // the edge that is being sampled, counted from the last fall or release of the domain's reset
  task automatic count_edge(input string domain, input string reset_name, input logic reset_n, input int edge_count,
                            input int fall_edge, output int after_fall, output int after_release, output string edge_name);
    after_fall = 0;
    after_release = 0;
    if (reset_n === 1'b1) begin
      after_release = edge_count + 1;
      edge_name = $sformatf("at %s edge %0d after the release", domain, after_release);
    end else begin
      after_fall = fall_edge + 1;
      edge_name = $sformatf("at %s edge %0d after the fall of %s", domain, after_fall, reset_name);
    end
  endtask

  // core outputs, sampled at each rising edge as a receiver sees them.
  // ld_ready and dr_valid are low from edge 3 after the fall through edge 4 after
  // the release, and an idle engine takes a load beat at edge 5
  always @(posedge core_clk) begin
    int after_fall;
    int after_release;
    string edge_name;

    count_edge("core", "core_rst_n", core_rst_n, core_edge, core_fall_edge, after_fall, after_release, edge_name);
    if ((after_fall >= 3 || (after_release >= 1 && after_release <= 4)) && (ld_ready !== 1'b0 || dr_valid !== 1'b0)) begin
      fail($sformatf("ld_ready %b, dr_valid %b %s, both must be 0", ld_ready, dr_valid, edge_name));
    end
    if (after_release >= 1 && unknown({ld_ready, dr_valid, dr_last})) begin
      fail($sformatf("ld_ready %b, dr_valid %b, dr_last %b %s", ld_ready, dr_valid, dr_last, edge_name));
    end
    if (dr_valid === 1'b1 && unknown(dr_data)) begin
      fail($sformatf("dr_data %h with dr_valid high %s", dr_data, edge_name));
    end
    if (after_release == 5 && ld_ready !== 1'b1) begin
      fail($sformatf("ld_ready %b %s, must be 1", ld_ready, edge_name));
    end
  end

  // between edges too, so that no X passes unseen
  always @(ld_ready or dr_valid or dr_last) begin
    if (core_edge >= 1 && unknown({ld_ready, dr_valid, dr_last})) begin
      fail($sformatf("ld_ready %b, dr_valid %b, dr_last %b after core edge %0d after the release",
                     ld_ready, dr_valid, dr_last, core_edge));
    end
  end

  // register port, cfg_ack low from edge 3 after the fall of cfg_rst_n
  always @(posedge cfg_clk) begin
    int after_fall;
    int after_release;
    string edge_name;

    count_edge("cfg", "cfg_rst_n", cfg_rst_n, cfg_edge, cfg_fall_edge, after_fall, after_release, edge_name);
    if (after_fall >= 3 && cfg_ack !== 1'b0) begin
      fail($sformatf("cfg_ack %b %s, must be 0", cfg_ack, edge_name));
    end
    if (after_release >= 1 && unknown(cfg_ack)) begin
      fail($sformatf("cfg_ack %b %s", cfg_ack, edge_name));
    end
    if (cfg_ack === 1'b1 && unknown(cfg_rdata)) begin
      fail($sformatf("cfg_rdata %h with cfg_ack high %s", cfg_rdata, edge_name));
    end
  end

  always @(cfg_ack) begin
    if (cfg_edge >= 1 && unknown(cfg_ack)) begin
      fail($sformatf("cfg_ack %b after cfg edge %0d after the release", cfg_ack, cfg_edge));
    end
  end

  // one register read
  bit read_done = 1'b0;

  initial begin
    int waited;

    wait (cfg_edge == READ_EDGE);
    #0.1;
    cfg_we = 1'b0;
    cfg_addr = STATUS;
    cfg_req = 1'b1;

    waited = 0;
    while (cfg_ack !== 1'b1 && waited < 20) begin
      @(posedge cfg_clk);
      waited++;
    end
    if (cfg_ack !== 1'b1) begin
      fail("no acknowledge within 20 cfg_clk cycles of the read request");
    end else begin
      $display("STATUS 0x%h after %0d cfg_clk cycles", cfg_rdata, waited);
    end

    #0.1;
    cfg_req = 1'b0;
    cfg_we = 1'bx;
    cfg_addr = 'x;

    waited = 0;
    while (cfg_ack !== 1'b0 && waited < 20) begin
      @(posedge cfg_clk);
      waited++;
    end
    if (cfg_ack !== 1'b0) begin
      fail("cfg_ack still high 20 cfg_clk cycles after the request fell");
    end
    read_done = 1'b1;
  end

  // end of the run
  initial begin
    fork
      wait (core_edge >= LAST_EDGE && read_done);
      #2000.0;
    join_any
    if (core_edge < LAST_EDGE || !read_done) begin
      fail($sformatf("the run and the register read did not end by 2000 ns (cfg_rst_n %b, core edge %0d)",
                     cfg_rst_n, core_edge));
    end
    $display("checked %0d core edges and %0d cfg edges after the releases", core_edge, cfg_edge);
    if (errors == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
