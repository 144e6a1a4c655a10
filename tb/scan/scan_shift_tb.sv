module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int CHAINS = 4;
  // bit c set: chain c is clocked by cfg_clk
  parameter int CFG_CHAINS = 0;
  // the longest chain and 128 more, so that the first 128 bits of each pattern
  // pass every flop and reach scan_out
  parameter int CYCLES = 256;

  logic              core_clk;
  logic              cfg_clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  scan_dut dut (
    .core_clk (core_clk),
    .cfg_clk  (cfg_clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // shift clocks of 10 ns, with cfg_clk 3 ns behind
  initial begin
    core_clk = 1'b1;
    forever #5.0 core_clk = ~core_clk;
  end

  initial begin
    cfg_clk = 1'b1;
    #3.0;
    forever #5.0 cfg_clk = ~cfg_clk;
  end

  // patterns
  // pseudo-random, with a seed of its own for each chain, but for pairs of ones
  // and zeros in bits 64 to 127
  bit pattern [CHAINS][CYCLES];
  logic observed [CHAINS][CYCLES];

  initial begin
    int seed;

    for (int chain = 0; chain < CHAINS; chain++) begin
      seed = 1009 * (chain + 1);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = $random(seed) >> 16;
        if (cycle >= 64 && cycle < 128) begin
          pattern[chain][cycle] = ((cycle + chain) / 2) % 2;
        end
      end
    end
    scan_en = 1'b1;
    scan_in = 'x;
  end

  // each chain is driven and observed at the falling edge of its own clock, so
  // that sample c of scan_out follows sample c - length of scan_in
  int core_cycle = 0;
  int cfg_cycle = 0;

  task automatic step(input bit on_cfg, input int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CFG_CHAINS[chain] == on_cfg && cycle < CYCLES) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
    end
  endtask

  always @(negedge core_clk) begin
    step(1'b0, core_cycle);
    core_cycle++;
  end

  always @(negedge cfg_clk) begin
    step(1'b1, cfg_cycle);
    cfg_cycle++;
  end

  // the measured length is the first sample of scan_out that is not X, since
  // every flop starts unknown. from there on scan_out must repeat scan_in exactly
  initial begin
    int length;
    int mismatches;
    bit parity;
    int failed;

    wait (core_cycle >= CYCLES && cfg_cycle >= CYCLES);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = -1;
      for (int cycle = 0; cycle < CYCLES && length < 0; cycle++) begin
        if (observed[chain][cycle] === 1'b0 || observed[chain][cycle] === 1'b1) begin
          length = cycle;
        end
      end
      if (length < 0) begin
        $display("CHAIN %0d length none parity none mismatches %0d", chain, CYCLES);
        failed++;
        continue;
      end
      parity = observed[chain][length] ^ pattern[chain][0];
      mismatches = 0;
      for (int cycle = length; cycle < CYCLES; cycle++) begin
        if (observed[chain][cycle] !== (pattern[chain][cycle - length] ^ parity)) begin
          mismatches++;
        end
      end
      $display("CHAIN %0d length %0d parity %0d mismatches %0d", chain, length, parity, mismatches);
      if (mismatches > 0) begin
        failed++;
      end
    end
    $display("shifted %0d cycles on each chain", CYCLES);
    if (failed == 0) begin
      $display("SCAN SHIFT DONE");
    end else begin
      $display("SCAN SHIFT MISMATCH");
    end
    $finish;
  end

endmodule
