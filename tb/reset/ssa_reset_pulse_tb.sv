// A core reset pulse shorter than one core_clk cycle in the middle of a drain
// (interface specification, sections Resets, Where requests meet and Drain).
// After the reset no drain beat may leave until a later DRAIN starts a drain,
// and that drain gives 512 beats with dr_last on the last.
//
// RTL simulation resolves every synchronizer alike, so two runs force the
// outcomes of a pulse whose fall meets a setup window:
//   +case=merge_late    the merge's reset is held one cycle behind its
//                       natural place, as a second synchronizer of core_rst_n
//                       resolving a cycle later would leave it;
//   +case=single_cycle  the first plain flop of the core synchronizer misses
//                       the fall at the first edge, which leaves one cycle of
//                       synchronized reset;
//   +case=plain         no force.
// This bench reaches inside the design to force those points, so it is not
// the sign-off bench (tb/ssa_top_tb.sv), which may not.
module ssa_reset_pulse_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] COMMAND = 12'h004;
  localparam logic [11:0] STATUS  = 12'h008;
  localparam int BEATS = 512;
  // beats of the first drain before the pulse
  localparam int PULSE_BEAT = 100;
  // edges after the pulse in which no beat may leave
  localparam int QUIET_EDGES = 700;
  localparam int WATCHDOG_EDGES = 20000;

`include "ssa_top_harness.svh"

  string case_name;
  int    errors = 0;
  int    edge_count = 0;
  int    beats = 0;
  int    lasts = 0;
  // edge count at the first edge after the pulse's fall; 0 before the pulse
  int    pulse_edge = 0;
  int    late_beats = 0;

  task automatic fail(input string message);
    errors++;
    $display("RESET-PULSE ERROR at core edge %0d: %s", edge_count, message);
  endtask

  // the merge's reset one cycle behind its natural place, for +case=merge_late
  logic core_reset_once;
  logic core_reset_twice;

  always @(posedge core_clk) begin
    core_reset_once <= dut.u_reset_control.core_reset;
    core_reset_twice <= core_reset_once;
  end

  // the interface holds the core in reset for two cycles at least after any
  // pulse: the longest run of core_reset cycles after the pulse
  int reset_cycles = 0;
  int reset_run = 0;

  always @(posedge core_clk) begin
    if (pulse_edge != 0) begin
      if (dut.u_reset_control.core_reset === 1'b1) begin
        reset_run <= reset_run + 1;
        if (reset_run + 1 > reset_cycles) begin
          reset_cycles <= reset_run + 1;
        end
      end else begin
        reset_run <= 0;
      end
    end
  end

  // the drain port's transfers
  always @(posedge core_clk) begin
    edge_count <= edge_count + 1;
    if (dr_valid === 1'b1 && dr_ready === 1'b1) begin
      // the last transfer that the reset allows is at the second edge after
      // the fall, or the third when the fall is counted from the next edge
      if (pulse_edge != 0 && edge_count >= pulse_edge + 3) begin
        late_beats <= late_beats + 1;
        fail($sformatf("drain beat %0d taken %0d edges after the pulse, while no drain is due",
                       beats + 1, edge_count - pulse_edge + 1));
      end
      beats <= beats + 1;
      if (dr_last === 1'b1) begin
        lasts <= lasts + 1;
      end
    end else if (dr_valid !== 1'b0 && dr_valid !== 1'b1 && pulse_edge != 0) begin
      fail("dr_valid unknown after the pulse");
    end
  end

  // four-phase register write
  task automatic cfg_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge cfg_clk);
    cfg_addr <= address;
    cfg_we <= 1'b1;
    cfg_wdata <= data;
    cfg_req <= 1'b1;
    wait (cfg_ack === 1'b1);
    @(posedge cfg_clk);
    cfg_req <= 1'b0;
    wait (cfg_ack === 1'b0);
  endtask

  task automatic cfg_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge cfg_clk);
    cfg_addr <= address;
    cfg_we <= 1'b0;
    cfg_req <= 1'b1;
    wait (cfg_ack === 1'b1);
    data = cfg_rdata;
    @(posedge cfg_clk);
    cfg_req <= 1'b0;
    wait (cfg_ack === 1'b0);
  endtask

  // a pulse of 200 ps between two core_clk edges, falling 300 ps before the
  // next edge, which is then the first edge after the fall
  task automatic pulse();
    @(posedge core_clk);
    #0.643 core_rst_n = 1'b0;
    if (case_name == "single_cycle") begin
      force dut.u_reset_control.u_core_sync.stage1_n = 1'b1;
    end
    #0.2 core_rst_n = 1'b1;
    @(posedge core_clk);
    pulse_edge = edge_count;
    if (case_name == "single_cycle") begin
      #0.1 release dut.u_reset_control.u_core_sync.stage1_n;
    end
  endtask

  logic [31:0] status;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "plain";
    end
    if (case_name != "plain" && case_name != "merge_late" && case_name != "single_cycle") begin
      $display("RESET-PULSE ERROR: unknown case %s", case_name);
      $finish;
    end
    if (case_name == "merge_late") begin
      force dut.u_reset_control.merge_reset = core_reset_twice;
    end

    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    ld_valid = 1'b0;
    ld_tag = '0;
    ld_data = '0;
    dr_ready = 1'b1;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    repeat (20) @(posedge core_clk);
    #0.2 core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // a drain of the cleared accumulators, cut by the pulse
    cfg_write(COMMAND, 32'h2);
    wait (beats == PULSE_BEAT);
    pulse();
    repeat (QUIET_EDGES) @(posedge core_clk);
    if (beats < PULSE_BEAT + 1) begin
      fail($sformatf("%0d beats, the drain did not run up to the pulse", beats));
    end
    $display("RESET-PULSE %s: %0d beats taken before the reset acted, %0d after it, core reset %0d cycles",
             case_name, beats - late_beats, late_beats, reset_cycles);
    if (reset_cycles < 2) begin
      fail($sformatf("the core was in reset for %0d cycles after the pulse, at least 2 are due", reset_cycles));
    end

    // the reset must have cleared the drain: a new DRAIN gives a whole drain
    beats = 0;
    lasts = 0;
    pulse_edge = 0;
    cfg_read(STATUS, status);
    cfg_write(COMMAND, 32'h2);
    wait (lasts == 1 || edge_count > WATCHDOG_EDGES);
    repeat (50) @(posedge core_clk);
    if (beats != BEATS || lasts != 1) begin
      fail($sformatf("the drain after the reset gave %0d beats and %0d with dr_last, must be %0d and 1",
                     beats, lasts, BEATS));
    end

    $display("RESET-PULSE %s: %0d errors", case_name, errors);
    if (errors == 0) begin
      $display("RESET-PULSE PASS");
    end else begin
      $display("RESET-PULSE FAIL");
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_EDGES * 0.943 + 100.0);
    $display("RESET-PULSE ERROR: watchdog");
    $display("RESET-PULSE FAIL");
    $finish;
  end

endmodule
