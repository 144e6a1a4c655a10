  logic         core_clk;
  logic         core_rst_n;
  logic         ld_valid;
  logic         ld_ready;
  logic [11:0]  ld_tag;
  logic [127:0] ld_data;
  logic         dr_valid;
  logic         dr_ready;
  logic         dr_last;
  logic [127:0] dr_data;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         cfg_req;
  logic         cfg_we;
  logic [11:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  ssa_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ld_valid   (ld_valid),
    .ld_ready   (ld_ready),
    .ld_tag     (ld_tag),
    .ld_data    (ld_data),
    .dr_valid   (dr_valid),
    .dr_ready   (dr_ready),
    .dr_last    (dr_last),
    .dr_data    (dr_data),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // clocks
  initial begin
    core_clk = 1'b0;
    forever begin
      #0.471 core_clk = 1'b1;
      #0.472 core_clk = 1'b0;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    #2.3;
    forever begin
      cfg_clk = 1'b1;
      #4.0 cfg_clk = 1'b0;
      #4.0;
    end
  end
