module ssa_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ssa_bench_pkg::*;

  logic core_clk;
  logic core_rst_n;
  logic cfg_clk;
  logic cfg_rst_n;

  logic ld_valid;
  logic ld_ready;
  logic [11:0] ld_tag;
  logic [127:0] ld_data;

  logic dr_valid;
  logic dr_ready;
  logic dr_last;
  logic [127:0] dr_data;

  logic cfg_req;
  logic cfg_we;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  logic scan_en;
  logic [23:0] scan_in;
  logic [23:0] scan_out;

  ssa_top dut (
    .core_clk (core_clk),
    .core_rst_n (core_rst_n),
    .ld_valid (ld_valid),
    .ld_ready (ld_ready),
    .ld_tag (ld_tag),
    .ld_data (ld_data),
    .dr_valid (dr_valid),
    .dr_ready (dr_ready),
    .dr_last (dr_last),
    .dr_data (dr_data),
    .cfg_clk (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .cfg_req (cfg_req),
    .cfg_we (cfg_we),
    .cfg_addr (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // clocks

  real period_ns = 0.943;
  real core_high_ns = 0.472;
  real core_low_ns = 0.471;

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    core_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  // cfg_clk starts at an offset so that its edges wander across core_clk
  initial begin
    cfg_clk = 1'b0;
    #2.3;
    forever begin
      #4.0 cfg_clk = 1'b1;
      #4.0 cfg_clk = 1'b0;
    end
  end

  // failures

  string run_name = "";
  string test_name = "";
  int failures = 0;
  longint cycle = 0;

  function automatic void finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures in run %s", failures, run_name);
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (failures >= 25) begin
      $display("stopping after %0d failures", failures);
      finish_run();
    end
  endfunction

  // the bench cannot go on from here
  function automatic void fail_fatal(input string message);
    fail(message);
    finish_run();
  endfunction

  // each test of a run gets 150 us
  realtime test_begin_time = 0.0;

  initial begin
    forever begin
      #1000.0;
      if ($realtime - test_begin_time > 150000.0) begin
        fail_fatal($sformatf("watchdog: test %s did not finish within 150 us", test_name));
      end
    end
  end

  // case data

  string case_root = "tests/cases";
  string case_name = "";
  logic [139:0] case_beats [BEATS_MAX];
  logic [31:0] case_passes [PASSES_MAX];
  logic [127:0] case_drains [DRAINS_MAX * DRAIN_BEATS];
  int case_pass_count = 0;
  int case_beat_count = 0;
  int case_drain_count = 0;

  int pass_first_beat [PASSES_MAX];
  int pass_beat_count [PASSES_MAX];
  int pass_drain [PASSES_MAX];
  int pass_blocks [PASSES_MAX];
  logic [3:0] pass_error [PASSES_MAX];
  int pass_native_first [PASSES_MAX][TILES];
  int pass_tile_count [PASSES_MAX][TILES];
  int pass_first_size [PASSES_MAX][TILES];
  bit pass_crossing [PASSES_MAX][TILES];

  function automatic int count_lines(input string path);
    int handle;
    int lines;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return -1;
    end
    lines = 0;
    while ($fgets(line, handle) > 0) begin
      if (line.len() > 1) begin
        lines++;
      end
    end
    $fclose(handle);
    return lines;
  endfunction

  task automatic load_case(input string name);
    string folder;
    int pass_lines;
    int beat_lines;
    int drain_lines;
    int first;

    case_name = name;
    folder = {case_root, "/", name};
    pass_lines = count_lines({folder, "/passes.hex"});
    beat_lines = count_lines({folder, "/beats.hex"});
    drain_lines = count_lines({folder, "/drain.hex"});
    if (pass_lines <= 0 || beat_lines <= 0 || drain_lines < 0) begin
      fail_fatal($sformatf("case %s: missing or empty files under %s", name, folder));
    end
    if (pass_lines > PASSES_MAX || beat_lines > BEATS_MAX || drain_lines > DRAINS_MAX * DRAIN_BEATS) begin
      fail_fatal($sformatf("case %s: larger than the bench's arrays", name));
    end

    $readmemh({folder, "/passes.hex"}, case_passes, 0, pass_lines - 1);
    $readmemh({folder, "/beats.hex"}, case_beats, 0, beat_lines - 1);
    if (drain_lines > 0) begin
      $readmemh({folder, "/drain.hex"}, case_drains, 0, drain_lines - 1);
    end

    case_pass_count = pass_lines;
    case_beat_count = beat_lines;
    case_drain_count = 0;
    first = 0;
    for (int p = 0; p < pass_lines; p++) begin
      pass_first_beat[p] = first;
      pass_beat_count[p] = int'(case_passes[p][15:0]);
      pass_drain[p] = case_passes[p][16] ? case_drain_count : -1;
      if (case_passes[p][16]) begin
        case_drain_count++;
      end
      pass_error[p] = case_passes[p][23:20];
      pass_blocks[p] = int'(case_passes[p][31:24]);
      first += pass_beat_count[p];
    end
    if (first != beat_lines || case_drain_count * DRAIN_BEATS != drain_lines) begin
      fail_fatal($sformatf("case %s: %0d beats and %0d drain lines, passes.hex gives %0d and %0d",
                           name, beat_lines, drain_lines, first, case_drain_count * DRAIN_BEATS));
    end
    analyse_case();
    $display("case %s: %0d passes, %0d beats, %0d drains", name, case_pass_count, case_beat_count, case_drain_count);
  endtask

  // Walks the case from a reset with the next-buffer rule of the load format, so that every pass
  // is known to commit the buffers it starts with, and replays can be moved to other buffers.
  function automatic void analyse_case();
    int next [TILES];
    int largest;
    for (int t = 0; t < TILES; t++) begin
      next[t] = 0;
    end
    for (int p = 0; p < case_pass_count; p++) begin
      largest = 0;
      for (int t = 0; t < TILES; t++) begin
        bit segment_found;
        bit first_committed;
        bit other_committed;
        int count;
        int end_block;
        segment_found = 0;
        first_committed = 0;
        other_committed = 0;
        count = 0;
        end_block = 0;
        for (int i = pass_first_beat[p]; i < pass_first_beat[p] + pass_beat_count[p]; i++) begin
          logic [11:0] tag;
          tag = case_beats[i][139:128];
          if (beat_tile(tag) == t && beat_target(tag) != TARGET_BANK) begin
            if (beat_target(tag) == next[t]) begin
              if (beat_kind(tag) == KIND_SEGMENT) begin
                segment_found = 1;
                count = int'(case_beats[i][46:40]);
                end_block = int'(case_beats[i][39:32]);
              end
              if (beat_commit(tag)) begin
                first_committed = 1;
              end
            end else if (beat_commit(tag)) begin
              other_committed = 1;
            end
          end
        end
        if (!segment_found || !first_committed) begin
          fail_fatal($sformatf("case %s pass %0d: tile %0d does not commit buffer %s, its next buffer",
                               case_name, p, t, next[t] == 0 ? "A" : "B"));
        end
        pass_native_first[p][t] = next[t];
        pass_tile_count[p][t] = count;
        pass_first_size[p][t] = end_block;
        pass_crossing[p][t] = count > end_block;
        if (pass_crossing[p][t] && !other_committed) begin
          fail_fatal($sformatf("case %s pass %0d: tile %0d crosses to a buffer that the pass does not commit",
                               case_name, p, t));
        end
        if (!pass_crossing[p][t]) begin
          next[t] = 1 - next[t];
        end
        if (count > largest) begin
          largest = count;
        end
      end
      if (largest != pass_blocks[p]) begin
        fail_fatal($sformatf("case %s pass %0d: block count %0d in passes.hex, %0d in the segment beats",
                             case_name, p, pass_blocks[p], largest));
      end
    end
  endfunction

  // reset tracking

  int released_edges = 0;
  int reset_edges = 0;
  bit trace = 0;
  bit core_reset_acted = 0;
  bit ld_ready_flagged = 0;
  bit dr_valid_flagged = 0;
  bit first_beat_check = 0;
  longint core_release_cycle = 0;
  longint core_fall_cycle = 0;

  int cfg_reset_edges = 0;
  int cfg_since_fall = 1000;
  bit cfg_reset_acted = 0;
  bit cfg_ack_flagged = 0;

  // load driver

  beat_t load_queue [$];
  beat_t staged [$];
  beat_t load_presented;
  bit load_presented_valid = 0;
  longint load_offered_cycle = 0;
  bit load_flush = 0;
  bit load_stale = 0;
  int load_gap_percent = 0;
  bit load_noise = 0;

  int history_tile [8];
  int history_kind [8];
  longint history_cycle [8];
  int history_count = 0;
  int rate_violations = 0;

  longint slot_last_accept [PASSES_MAX];
  longint slot_first_activation [PASSES_MAX];
  longint slot_last_activation [PASSES_MAX];
  longint slot_activation_cycles [PASSES_MAX][$];
  longint first_accept_cycle = -1;
  int beats_accepted = 0;

  int bench_next [TILES];
  bit previous_used [TILES][2];
  int slot_first_buffer [PASSES_MAX][TILES];
  bit slot_commits [PASSES_MAX][TILES][3];
  longint slot_commit_cycle [PASSES_MAX][TILES][3];
  bit slot_commit_early [PASSES_MAX][TILES][3];

  // drain monitor

  int drain_expect [$];
  int drain_beat = 0;
  int drain_mismatches = 0;
  bit drain_hold_valid = 0;
  logic [128:0] drain_hold_value = '0;
  longint drain_first_valid = -1;
  bit drain_unexpected_flagged = 0;
  int drains_completed = 0;
  longint drain_started [64];
  longint drain_finished [64];
  longint drain_cycles_sum = 0;
  int drain_cycles_count = 0;
  longint last_drain_cycle = 0;
  int drain_ready_percent = 100;
  int drain_end_stall = 0;
  int drain_stall = 0;
  // dr_ready low for a number of cycles once a given count of beats has been taken
  int drain_pauses [int];

  // core_clk monitor

  always @(posedge core_clk) begin
    core_monitor();
  end

  function automatic void core_monitor();
    bit in_reset;
    bit in_window;

    cycle++;
    if (!core_rst_n) begin
      released_edges = 0;
      reset_edges++;
      if (reset_edges >= 8) begin
        core_reset_acted = 1;
      end
    end else begin
      reset_edges = 0;
      if (released_edges < 1000000) begin
        released_edges++;
      end
    end

    if (trace && core_reset_acted && (reset_edges > 0 && reset_edges <= 3 || released_edges > 0 && released_edges <= 4)) begin
      $display("trace %0d: core_rst_n %0d, %0d edges in reset, %0d after the release, ld_valid %0d ld_ready %0d dr_valid %0d",
               cycle, core_rst_n, reset_edges, released_edges, ld_valid, ld_ready, dr_valid);
    end

    // ld_ready and dr_valid stay low from the third edge after the fall through the fourth edge
    // after the release, and a beat taken at the first two edges is lost with the reset. The
    // edges are counted from the bench's own changes, so a pulse between two edges counts too.
    in_reset = !core_rst_n || cycle - core_release_cycle <= 4;
    in_window = in_reset && cycle - core_fall_cycle >= 3;
    if (core_reset_acted && in_window) begin
      if (ld_ready && !ld_ready_flagged) begin
        ld_ready_flagged = 1;
        fail($sformatf("ld_ready high at the third edge after the fall of core_rst_n or later in the reset (%0d edges after the fall, %0d after the release)",
                       cycle - core_fall_cycle, cycle - core_release_cycle));
      end
      if (dr_valid && !dr_valid_flagged) begin
        dr_valid_flagged = 1;
        fail($sformatf("dr_valid high at the third edge after the fall of core_rst_n or later in the reset (%0d edges after the fall, %0d after the release)",
                       cycle - core_fall_cycle, cycle - core_release_cycle));
      end
    end

    if (core_reset_acted && core_rst_n && cycle - core_release_cycle == 5 && first_beat_check) begin
      first_beat_check = 0;
      if (!(ld_valid && ld_ready)) begin
        fail("a load beat offered since the release of core_rst_n was not taken at the fifth edge after it");
      end
    end

    if (ld_valid && ld_ready && core_reset_acted) begin
      if (!load_presented_valid) begin
        fail_fatal("bench: a beat was taken that the driver did not present");
      end
      if (in_reset && cycle - core_fall_cycle <= 2) begin
        // taken just before the reset acts, and lost with it: sent again unless it was
        // offered before the fall
        if (!load_stale) begin
          load_queue.push_front(load_presented);
        end
      end else begin
        accept_beat(load_presented);
      end
      load_presented_valid = 0;
      load_stale = 0;
    end

    drain_monitor(in_reset);
  endfunction

  function automatic void accept_beat(input beat_t beat);
    int slot;
    bit streaming;
    bit round_robin;
    bit held_map;

    slot = beat.pass;
    if (beat_commit(beat.tag)) begin
      slot_commit_cycle[slot][beat_tile(beat.tag)][beat_target(beat.tag)] = cycle;
    end
    if (trace) begin
      $display("trace %0d: beat of pass %0d, tile %0d, kind %0d, address %02h%s, offered at %0d", cycle, slot,
               beat_tile(beat.tag), beat_kind(beat.tag), beat.tag[7:1], beat_commit(beat.tag) ? ", commit" : "", load_offered_cycle);
    end
    slot_last_accept[slot] = cycle;
    if (beat_kind(beat.tag) == KIND_ACTIVATION) begin
      if (slot_first_activation[slot] < 0) begin
        slot_first_activation[slot] = cycle;
      end
      slot_last_activation[slot] = cycle;
      slot_activation_cycles[slot].push_back(cycle);
    end
    if (first_accept_cycle < 0) begin
      first_accept_cycle = cycle;
    end
    beats_accepted++;

    // A beat offered right behind eight beats taken back to back, round robin over the four
    // tiles, must be taken at once while its target is open.
    if (!beat.may_block && load_gap_percent == 0 && history_count >= 8 && load_offered_cycle == history_cycle[7] + 1) begin
      streaming = 1;
      for (int k = 1; k < 8; k++) begin
        if (history_cycle[k] != history_cycle[k - 1] + 1) begin
          streaming = 0;
        end
      end
      round_robin = beat_tile(beat.tag) == history_tile[4];
      for (int k = 1; k < 4; k++) begin
        for (int j = k + 1; j < 5; j++) begin
          if (history_tile[k] == history_tile[j]) begin
            round_robin = 0;
          end
        end
      end
      for (int k = 5; k < 8; k++) begin
        if (history_tile[k] != history_tile[k - 4]) begin
          round_robin = 0;
        end
      end
      // A map write that meets the prefetch read of its tile is held for that cycle, which the
      // port may pass on as one lost cycle within the next two rounds while a pass runs.
      held_map = 0;
      for (int k = 0; k < 8; k++) begin
        held_map |= history_kind[k] == KIND_MAP;
      end
      if (streaming && round_robin && cycle != load_offered_cycle && !(beat.preloaded && held_map && cycle == load_offered_cycle + 1)) begin
        rate_violations++;
        if (rate_violations == 1) begin
          fail($sformatf("ld_ready fell for %0d cycles while beats alternated over the four tiles (tile %0d beat taken)",
                         cycle - load_offered_cycle, beat_tile(beat.tag)));
        end
      end
    end

    for (int k = 0; k < 7; k++) begin
      history_tile[k] = history_tile[k + 1];
      history_kind[k] = history_kind[k + 1];
      history_cycle[k] = history_cycle[k + 1];
    end
    history_tile[7] = beat_tile(beat.tag);
    history_kind[7] = beat_kind(beat.tag);
    history_cycle[7] = cycle;
    if (history_count < 8) begin
      history_count++;
    end
  endfunction

  function automatic void drain_monitor(input bit in_reset);
    logic [127:0] expected;
    int index;

    if (!core_reset_acted || in_reset) begin
      drain_hold_valid = 0;
      return;
    end

    // a beat not taken must stay as it was
    if (drain_hold_valid) begin
      if (!dr_valid) begin
        fail($sformatf("dr_valid fell before drain beat %0d was taken", drain_beat));
      end else if ({dr_last, dr_data} != drain_hold_value) begin
        fail($sformatf("dr_data or dr_last changed while drain beat %0d waited for dr_ready", drain_beat));
      end
    end
    drain_hold_valid = 0;
    if (!dr_valid) begin
      return;
    end

    if (drain_expect.size() == 0) begin
      if (!drain_unexpected_flagged) begin
        drain_unexpected_flagged = 1;
        fail("dr_valid high with no drain ordered");
      end
      return;
    end
    if (drain_first_valid < 0) begin
      drain_first_valid = cycle;
      if (drains_completed < 64) begin
        drain_started[drains_completed] = cycle;
      end
    end
    if (!dr_ready) begin
      drain_hold_valid = 1;
      drain_hold_value = {dr_last, dr_data};
      return;
    end

    index = drain_expect[0];
    expected = index >= 0 ? case_drains[index * DRAIN_BEATS + drain_beat] : '0;
    if (dr_data != expected) begin
      drain_mismatches++;
      if (drain_mismatches <= 4) begin
        $display("  drain %0d beat %0d (sample %0d, columns %0d to %0d): expected %032h, got %032h",
                 index, drain_beat, drain_beat / 16, 4 * (drain_beat % 16), 4 * (drain_beat % 16) + 3,
                 expected, dr_data);
      end
    end
    if (dr_last != (drain_beat == DRAIN_BEATS - 1)) begin
      fail($sformatf("dr_last is %0d on drain beat %0d", dr_last, drain_beat));
    end
    drain_beat++;
    if (drain_end_stall > 0 && drain_beat >= DRAIN_BEATS - 24 && drain_beat < DRAIN_BEATS) begin
      drain_stall = drain_end_stall;
    end
    if (drain_pauses.exists(drain_beat)) begin
      drain_stall = drain_pauses[drain_beat];
    end
    if (drain_beat == DRAIN_BEATS) begin
      if (drain_mismatches > 0) begin
        fail($sformatf("drain %0d of case %s: %0d of 512 beats differ", index, case_name, drain_mismatches));
      end
      if (drains_completed < 64) begin
        drain_finished[drains_completed] = cycle;
      end
      drains_completed++;
      drain_cycles_sum += cycle - drain_first_valid + 1;
      drain_cycles_count++;
      last_drain_cycle = cycle;
      void'(drain_expect.pop_front());
      drain_beat = 0;
      drain_mismatches = 0;
      drain_first_valid = -1;
    end
  endfunction

  // outputs change only at a rising edge of their own clock, even when a reset falls
  // between edges

  realtime core_edge_time = -1.0;
  realtime cfg_edge_time = -1.0;
  bit core_edge_flagged = 0;
  bit cfg_edge_flagged = 0;

  always @(posedge core_clk) begin
    core_edge_time = $realtime;
  end

  always @(posedge cfg_clk) begin
    cfg_edge_time = $realtime;
  end

  always @(ld_ready or dr_valid or dr_last or dr_data) begin
    if (core_reset_acted && $realtime != core_edge_time && !core_edge_flagged) begin
      core_edge_flagged = 1;
      fail($sformatf("ld_ready %0d, dr_valid %0d or the drain data changed %0.3f ns after the last core_clk edge",
                     ld_ready, dr_valid, $realtime - core_edge_time));
    end
  end

  always @(cfg_ack or cfg_rdata) begin
    if (cfg_reset_acted && $realtime != cfg_edge_time && !cfg_edge_flagged) begin
      cfg_edge_flagged = 1;
      fail($sformatf("cfg_ack %0d or cfg_rdata changed %0.3f ns after the last cfg_clk edge", cfg_ack, $realtime - cfg_edge_time));
    end
  end

  // inputs change at the falling edge, away from the sampling edge

  always @(negedge core_clk) begin
    load_drive();
    if (drain_stall > 0) begin
      dr_ready = 1'b0;
      drain_stall--;
    end else if (drain_ready_percent >= 100) begin
      dr_ready = 1'b1;
    end else begin
      dr_ready = $urandom_range(99) < drain_ready_percent;
    end
  end

  function automatic void load_drive();
    if (load_flush) begin
      load_presented_valid = 0;
      load_flush = 0;
      load_stale = 0;
    end
    if (!load_presented_valid && load_queue.size() > 0) begin
      if (load_gap_percent == 0 || $urandom_range(99) >= load_gap_percent) begin
        load_presented = load_queue.pop_front();
        load_presented_valid = 1;
        load_offered_cycle = cycle + 1;
      end
    end
    ld_valid = load_presented_valid;
    if (load_presented_valid) begin
      ld_tag = load_presented.tag;
      ld_data = load_presented.data;
    end else if (load_noise) begin
      ld_tag = 12'($urandom);
      ld_data = {$urandom, $urandom, $urandom, $urandom};
    end else begin
      ld_tag = '0;
      ld_data = '0;
    end
  endfunction

  // register port master and monitor

  realtime cfg_ready_time = 0.0;
  longint cfg_last_request_cycle = 0;
  longint cfg_last_ack_cycle = 0;
  bit cfg_noise = 0;

  bit cfg_ack_previous = 0;
  bit cfg_req_previous = 0;
  bit request_open = 0;
  bit request_acknowledged = 0;
  bit request_write = 0;
  bit rdata_hold_valid = 0;
  logic [31:0] rdata_hold = '0;

  always @(posedge cfg_clk) begin
    cfg_monitor();
  end

  function automatic void cfg_monitor();
    bit read_acknowledged;

    read_acknowledged = 0;
    if (!cfg_rst_n) begin
      cfg_reset_edges++;
      cfg_since_fall = cfg_reset_edges;
    end else if (cfg_since_fall < 1000) begin
      cfg_since_fall++;
    end

    // cfg_ack falls after the second edge from the fall of cfg_rst_n, whatever cfg_req does
    if (cfg_reset_acted && cfg_since_fall >= 3 && (!cfg_rst_n || cfg_since_fall == 3) && cfg_ack && !cfg_ack_flagged) begin
      cfg_ack_flagged = 1;
      fail("cfg_ack high at the third cfg_clk edge after the fall of cfg_rst_n or later in the reset");
    end

    if (!cfg_rst_n) begin
      if (cfg_reset_edges >= 4) begin
        cfg_reset_acted = 1;
      end
      request_open = 0;
      rdata_hold_valid = 0;
    end else begin
      cfg_reset_edges = 0;
      if (cfg_since_fall > 3) begin
        cfg_ack_flagged = 0;
      end
      if (cfg_reset_acted) begin
        if (cfg_req && !cfg_req_previous) begin
          request_open = 1;
          request_acknowledged = 0;
          request_write = cfg_we;
        end
        if (cfg_ack && !cfg_ack_previous) begin
          if (!cfg_req || !request_open) begin
            fail("cfg_ack rose with no request open");
          end else if (request_acknowledged) begin
            fail("a second cfg_ack for one request");
          end
          request_acknowledged = 1;
          if (cfg_req && !request_write) begin
            read_acknowledged = 1;
            rdata_hold = cfg_rdata;
            rdata_hold_valid = 1;
          end
        end
        if (!cfg_ack && cfg_ack_previous && cfg_req && cfg_since_fall > 3) begin
          fail("cfg_ack fell while cfg_req was high");
        end
        // read data may change only while a read waits for its acknowledge
        if (rdata_hold_valid && !read_acknowledged && cfg_rdata != rdata_hold
            && !(cfg_req && request_open && !request_write && !request_acknowledged)) begin
          fail($sformatf("cfg_rdata changed from %08h to %08h with no read waiting", rdata_hold, cfg_rdata));
          rdata_hold = cfg_rdata;
        end
        if (!cfg_req) begin
          request_open = request_open && !request_acknowledged;
        end
      end
    end
    cfg_ack_previous = cfg_ack;
    cfg_req_previous = cfg_req;
  endfunction

  task automatic cfg_raise(input bit write, input logic [11:0] address, input logic [31:0] data);
    if ($realtime != cfg_ready_time) begin
      @(negedge cfg_clk);
    end
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    cfg_last_request_cycle = cycle;
  endtask

  task automatic cfg_wait_ack(output logic [31:0] rdata);
    int waited;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (!cfg_ack && waited < 400);
    if (!cfg_ack) begin
      fail_fatal($sformatf("no cfg_ack within 400 cfg_clk cycles for %s of address %03h", cfg_we ? "a write" : "a read", cfg_addr));
    end
    rdata = cfg_rdata;
    cfg_last_ack_cycle = cycle;
  endtask

  task automatic cfg_lower();
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    if (cfg_noise) begin
      cfg_we = 1'($urandom);
      cfg_addr = 12'($urandom);
      cfg_wdata = $urandom;
    end
  endtask

  task automatic cfg_wait_ack_low();
    int waited;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack && waited < 400);
    if (cfg_ack) begin
      fail_fatal("cfg_ack did not fall within 400 cfg_clk cycles of cfg_req falling");
    end
    @(negedge cfg_clk);
    cfg_ready_time = $realtime;
  endtask

  // One process runs every ordinary register access, so that the many call sites stay small.
  bit master_write = 0;
  logic [11:0] master_address = '0;
  logic [31:0] master_data = '0;
  logic [31:0] master_rdata = '0;
  int master_requests = 0;
  int master_done = 0;

  initial begin
    forever begin
      wait (master_requests != master_done);
      cfg_raise(master_write, master_address, master_data);
      cfg_wait_ack(master_rdata);
      if (trace) begin
        $display("trace %0d: %s %03h %08h, requested at %0d", cycle, master_write ? "write" : "read", master_address,
                 master_write ? master_data : master_rdata, cfg_last_request_cycle);
      end
      cfg_lower();
      cfg_wait_ack_low();
      master_done = master_requests;
    end
  end

  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] rdata);
    master_write = write;
    master_address = address;
    master_data = data;
    master_requests++;
    wait (master_done == master_requests);
    rdata = master_rdata;
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    register_access(1'b0, address, '0, data);
  endtask

  task automatic register_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] value;
    register_read(address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, value, expected, mask));
    end
  endtask

  // the next request is raised in the first cfg_clk cycle from now
  task automatic cfg_next_cycle();
    @(negedge cfg_clk);
    cfg_ready_time = $realtime;
  endtask

  // resets

  // A fall in the time step of a core_clk edge races with that edge, so it is moved 10 ps later.
  task automatic core_reset_assert();
    realtime since_edge;
    since_edge = $realtime - core_edge_time;
    if (since_edge < 0.004 || period_ns - since_edge < 0.004) begin
      #0.010;
    end
    if (trace) begin
      $display("trace %0d: core_rst_n falls at %0.3f ns with ld_ready %0d and dr_valid %0d", cycle, $realtime, ld_ready, dr_valid);
    end
    core_rst_n = 1'b0;
    core_fall_cycle = cycle;
    ld_ready_flagged = 0;
    dr_valid_flagged = 0;
    drain_expect.delete();
    drain_beat = 0;
    drain_mismatches = 0;
    drain_hold_valid = 0;
    drain_first_valid = -1;
    load_queue.delete();
    load_flush = 1;
    load_stale = load_presented_valid;
    history_count = 0;
    for (int t = 0; t < TILES; t++) begin
      bench_next[t] = 0;
      previous_used[t][0] = 0;
      previous_used[t][1] = 0;
    end
  endtask

  task automatic core_reset_release();
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
    first_beat_check = load_presented_valid || load_queue.size() > 0 || load_flush;
  endtask

  task automatic core_reset_release_after(input int hold_cycles);
    repeat (hold_cycles) @(negedge core_clk);
    core_reset_release();
  endtask

  function automatic void cfg_reset_assert();
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
  endfunction

  task automatic reset_all();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (5) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
    repeat (2) @(negedge cfg_clk);
  endtask

  // The release is polled on the clock, because in Verilator a wait on core_rst_n itself, begun
  // in the time step of its fall, hides that fall from the design's asynchronous resets.
  task automatic wait_core_release();
    while (!core_rst_n) begin
      @(negedge core_clk);
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_cycle(input longint target);
    while (cycle < target) begin
      @(negedge core_clk);
    end
  endtask

  // beats

  // Stages the beats of one case pass for the buffers that the bench's next-buffer pointers
  // give, so a pass can be replayed after others. Beats of a preloaded pass whose target the
  // running pass may hold closed are marked, which exempts them from the rate rule.
  function automatic void stage_pass(input int pass_index, input int slot, input bit preloaded);
    bit flip [TILES];
    bit activation_seen;
    activation_seen = 0;
    staged.delete();
    for (int t = 0; t < TILES; t++) begin
      flip[t] = bench_next[t] != pass_native_first[pass_index][t];
      slot_first_buffer[slot][t] = bench_next[t];
      for (int target = 0; target < 3; target++) begin
        slot_commits[slot][t][target] = 0;
        slot_commit_cycle[slot][t][target] = -1;
        slot_commit_early[slot][t][target] = 0;
      end
    end
    for (int i = pass_first_beat[pass_index]; i < pass_first_beat[pass_index] + pass_beat_count[pass_index]; i++) begin
      beat_t beat;
      int tile;
      int target;
      beat.tag = case_beats[i][139:128];
      beat.data = case_beats[i][127:0];
      tile = beat_tile(beat.tag);
      if (flip[tile]) begin
        beat.tag = flip_buffer(beat.tag);
      end
      target = beat_target(beat.tag);
      beat.pass = slot;
      beat.may_block = preloaded && (target == TARGET_BANK || previous_used[tile][target]);
      beat.preloaded = preloaded;
      if (beat_commit(beat.tag)) begin
        slot_commits[slot][tile][target] = 1;
        slot_commit_early[slot][tile][target] = !activation_seen;
      end
      if (target == TARGET_BANK) begin
        activation_seen = 1;
      end
      staged.push_back(beat);
    end
    for (int t = 0; t < TILES; t++) begin
      int first;
      first = bench_next[t];
      previous_used[t][first] = 1;
      previous_used[t][1 - first] = pass_crossing[pass_index][t];
      bench_next[t] = pass_crossing[pass_index][t] ? first : 1 - first;
    end
    slot_last_accept[slot] = -1;
    slot_first_activation[slot] = -1;
    slot_last_activation[slot] = -1;
    slot_activation_cycles[slot].delete();
  endfunction

  function automatic void push_staged();
    foreach (staged[i]) begin
      load_queue.push_back(staged[i]);
    end
  endfunction

  // takes the commit beat of one target out of the staged beats
  function automatic beat_t take_commit(input int tile, input int target);
    beat_t beat;
    foreach (staged[i]) begin
      if (beat_tile(staged[i].tag) == tile && beat_target(staged[i].tag) == target && beat_commit(staged[i].tag)) begin
        beat = staged[i];
        staged.delete(i);
        return beat;
      end
    end
    fail_fatal($sformatf("bench: no commit beat for %s in case %s", target_name(tile, target), case_name));
    return beat;
  endfunction

  task automatic wait_loads_taken(input int limit);
    longint stop;
    stop = cycle + limit;
    while ((load_queue.size() > 0 || load_presented_valid) && cycle < stop) begin
      @(negedge core_clk);
    end
    if (load_queue.size() > 0 || load_presented_valid) begin
      fail_fatal($sformatf("load beats still waiting after %0d cycles", limit));
    end
  endtask

  // pass checks

  longint begin_low [PASSES_MAX];
  longint begin_high [PASSES_MAX];
  longint end_low [PASSES_MAX];
  longint end_high [PASSES_MAX];
  bit bracket_valid [PASSES_MAX];
  bit idle_expected [PASSES_MAX];
  int result_cycles [PASSES_MAX];
  longint hold_release_cycle = 0;
  longint start_request_cycle [PASSES_MAX];
  longint drain_request_cycle [PASSES_MAX];
  int drain_sequence [PASSES_MAX];
  int result_steps [PASSES_MAX];

  function automatic void check_pass_cycles(input int pass_index, input int slot, input logic [31:0] value);
    int blocks;
    int steps;
    int cycles;
    bit crossing;
    bit late;
    longint low;
    longint high;

    blocks = pass_blocks[pass_index];
    steps = int'(value[31:16]);
    cycles = int'(value[15:0]);
    result_cycles[slot] = cycles;
    result_steps[slot] = steps;

    crossing = 0;
    for (int t = 0; t < TILES; t++) begin
      crossing |= pass_crossing[pass_index][t];
    end
    // a second buffer committed this late may miss the step of its prefetch
    late = crossing && bracket_valid[slot] && slot_last_accept[slot] > begin_low[slot] + 900;

    // The prefetch of the first block of the second buffer is ordered when the step of the
    // first buffer's last block starts, 32 cycles a block after the begin (32 + 31 * 32 for a
    // full buffer, at the begin for an empty one), and again at every step boundary until the
    // second buffer is committed.
    if (idle_expected[slot]) begin
      longint decision;
      int fewest;
      int most;
      decision = STEP_CYCLES * pass_first_size[pass_index][play_hold_tile];
      fewest = int'((hold_release_cycle - begin_high[slot] - decision) / STEP_CYCLES);
      most = int'((hold_release_cycle + 40 - begin_low[slot] - decision) / STEP_CYCLES) + 2;
      if (fewest < 1) begin
        fewest = 1;
      end
      if (steps < blocks + fewest || steps > blocks + most) begin
        fail($sformatf("pass %0d: %0d block steps for %0d blocks, expected %0d to %0d idle steps for the late commit",
                       pass_index, steps, blocks, fewest, most));
      end
    end else if (late) begin
      if (steps < blocks) begin
        fail($sformatf("pass %0d: %0d block steps for %0d blocks", pass_index, steps, blocks));
      end
    end else if (blocks > 0 && steps != blocks) begin
      fail($sformatf("pass %0d: %0d block steps for %0d blocks, and no step may be idle", pass_index, steps, blocks));
    end

    if (blocks > 0 && cycles != STEP_CYCLES * (steps + 1) + PASS_TAIL_CYCLES) begin
      fail($sformatf("pass %0d: PASS_CYCLES gives %0d cycles for %0d steps, expected %0d", pass_index, cycles, steps,
                     STEP_CYCLES * (steps + 1) + PASS_TAIL_CYCLES));
    end

    if (bracket_valid[slot]) begin
      low = end_low[slot] - begin_high[slot];
      high = end_high[slot] - begin_low[slot];
      $display("pass %0d: %0d blocks, %0d steps, %0d cycles; the bench counts %0d to %0d cycles",
               pass_index, blocks, steps, cycles, low, high);
      if (cycles < low - 2 || cycles > high + 2) begin
        fail($sformatf("pass %0d: PASS_CYCLES gives %0d cycles, the bench's own count %0d to %0d",
                       pass_index, cycles, low, high));
      end
    end else begin
      $display("pass %0d: %0d blocks, %0d steps, %0d cycles", pass_index, blocks, steps, cycles);
    end
  endfunction

  task automatic check_pass_end(input int pass_index, input int slot);
    logic [31:0] value;
    register_read(ADDRESS_PASS_CYCLES, value);
    check_pass_cycles(pass_index, slot, value);
    register_check(ADDRESS_ERROR, 32'(pass_error[pass_index]), 32'h7, $sformatf("ERROR after pass %0d", pass_index));
  endtask

  task automatic wait_counts(input int passes, input int drains, input int limit);
    logic [31:0] value;
    longint stop;
    stop = cycle + limit;
    do begin
      register_read(ADDRESS_COUNT, value);
    end while ((value[15:0] != 16'(passes) || value[31:16] != 16'(drains)) && cycle < stop);
    if (value[15:0] != 16'(passes) || value[31:16] != 16'(drains)) begin
      fail_fatal($sformatf("COUNT reads %08h, expected %0d passes and %0d drains", value, passes, drains));
    end
  endtask

  // clear sweep after a core reset
  task automatic check_sweep();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      register_read(ADDRESS_STATUS, value);
      polls++;
      if (value[STATUS_SWEEP] && cfg_last_request_cycle > core_release_cycle + SWEEP_CYCLES + 5) begin
        fail($sformatf("STATUS shows the clear sweep %0d cycles after the release", cfg_last_request_cycle - core_release_cycle));
      end
      if (!value[STATUS_SWEEP] && cfg_last_ack_cycle < core_release_cycle + SWEEP_CYCLES - 5) begin
        fail($sformatf("STATUS shows no clear sweep %0d cycles after the release", cfg_last_ack_cycle - core_release_cycle));
      end
    end while (value[STATUS_SWEEP] && polls < 20);
  endtask

  // the outcome of a core reset at the register port
  task automatic check_after_core_reset(input logic [31:0] commit_mask);
    logic [31:0] value;
    register_read(ADDRESS_STATUS, value);
    if ((value & ~commit_mask & 32'h00F0_001F) != 32'(1 << STATUS_SWEEP)) begin
      fail($sformatf("STATUS reads %08h right after a core reset, expected the sweep bit alone", value));
    end
    register_check(ADDRESS_COUNT, 32'h0, 32'hFFFF_FFFF, "COUNT after a core reset");
    register_check(ADDRESS_ERROR, 32'h0, 32'h7, "ERROR after a core reset");
    register_check(ADDRESS_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH after a core reset");
    check_sweep();
  endtask

  function automatic logic [31:0] next_buffer_bits();
    logic [31:0] bits;
    bits = '0;
    for (int t = 0; t < TILES; t++) begin
      bits[20 + t] = bench_next[t][0];
    end
    return bits;
  endfunction

  // passes of a case through the ports

  localparam int HOLD_NONE = 0;
  localparam int HOLD_AFTER_DRAIN = 1;
  localparam int HOLD_INTO_PASS = 2;

  bit play_preload = 0;
  bit play_start_first = 0;
  int play_hold_mode = HOLD_NONE;
  int play_hold_pass = 0;
  int play_hold_tile = 0;
  bit play_hold_second = 0;
  int play_hold_cycles = 1100;

  task automatic play(input int first, input int last);
    int passes;
    int next_push;
    int next_start;
    int ended;
    int drains_needed;
    int drains_ordered;
    int drains_base;
    int drains_before;
    int count_base;
    int now_ended;
    bit pushed [PASSES_MAX];
    bit started [PASSES_MAX];
    bit began [PASSES_MAX];
    bit drained [PASSES_MAX];
    longint pending_low [PASSES_MAX];
    longint count_low;
    longint count_request;
    bit drain_free;
    bit errors_expected;
    bit holding;
    beat_t held;
    int hold_target;
    logic [31:0] status;
    logic [31:0] count;
    logic [31:0] value;
    longint stop;

    passes = last - first + 1;
    next_push = first;
    next_start = first;
    ended = 0;
    drains_needed = 0;
    drains_ordered = 0;
    drains_before = 0;
    errors_expected = 0;
    holding = 0;
    drain_free = 1;
    hold_target = 0;
    for (int p = first; p <= last; p++) begin
      pushed[p] = 0;
      started[p] = 0;
      began[p] = 0;
      drained[p] = 0;
      bracket_valid[p] = 0;
      drain_sequence[p] = -1;
      idle_expected[p] = play_hold_mode == HOLD_INTO_PASS && p == play_hold_pass;
      if (pass_drain[p] >= 0) begin
        drains_needed++;
        if (p < play_hold_pass) begin
          drains_before++;
        end
      end
      if (pass_error[p] != 0) begin
        errors_expected = 1;
      end
    end
    drains_base = drains_completed;

    register_read(ADDRESS_COUNT, count);
    count_base = int'(count[15:0]);
    count_low = cfg_last_request_cycle;
    stop = cycle + 40000 * passes;

    forever begin
      // loads
      if (next_push <= last) begin
        bit allowed;
        if (next_push == first) begin
          allowed = 1;
        end else if (play_preload) begin
          allowed = began[next_push - 1];
        end else begin
          allowed = ended >= next_push - first;
        end
        if (allowed) begin
          stage_pass(next_push, next_push, ended < next_push - first);
          if (play_hold_mode != HOLD_NONE && next_push == play_hold_pass) begin
            hold_target = play_hold_second ? 1 - slot_first_buffer[next_push][play_hold_tile] : slot_first_buffer[next_push][play_hold_tile];
            held = take_commit(play_hold_tile, hold_target);
            holding = 1;
          end
          push_staged();
          pushed[next_push] = 1;
          next_push++;
        end
      end

      // commands
      if (next_start <= last) begin
        int p;
        bit allowed;
        p = next_start;
        allowed = pushed[p] || play_start_first;
        if (p > first) begin
          allowed &= began[p - 1] && (pass_drain[p - 1] < 0 || drained[p - 1]);
          if (!play_preload) begin
            allowed &= ended >= p - first;
          end
        end
        if (allowed) begin
          register_write(ADDRESS_COMMAND, COMMAND_START);
          started[p] = 1;
          pending_low[p] = cfg_last_request_cycle;
          start_request_cycle[p] = cfg_last_request_cycle;
          next_start++;
        end
      end
      for (int p = first; p < next_start; p++) begin
        if (pass_drain[p] >= 0 && !drained[p]) begin
          if (drain_free) begin
            drain_expect.push_back(pass_drain[p]);
            drain_sequence[p] = drains_base + drains_ordered;
            drains_ordered++;
            register_write(ADDRESS_COMMAND, COMMAND_DRAIN);
            drain_request_cycle[p] = cfg_last_ack_cycle;
            drained[p] = 1;
            drain_free = 0;
          end
          break;
        end
      end

      // observation
      register_read(ADDRESS_STATUS, status);
      if (!errors_expected && status[STATUS_ERROR]) begin
        fail($sformatf("STATUS reads %08h, an ERROR bit is set", status));
        errors_expected = 1;
      end
      if (status[STATUS_SWEEP] && cfg_last_request_cycle > core_release_cycle + SWEEP_CYCLES + 5) begin
        fail($sformatf("STATUS reads %08h, the clear sweep runs long after the reset", status));
      end
      if (!status[STATUS_DRAIN]) begin
        drain_free = 1;
      end
      if (status[STATUS_RUNNING] && status[11:8] != 4'hF) begin
        fail($sformatf("STATUS reads %08h, a pass runs with an activation bank open", status));
      end
      for (int p = first; p < next_start; p++) begin
        if (started[p] && !began[p]) begin
          if (!status[STATUS_START_PENDING]) begin
            began[p] = 1;
            begin_low[p] = pending_low[p];
            begin_high[p] = cfg_last_ack_cycle;
          end else begin
            pending_low[p] = cfg_last_request_cycle;
          end
        end
      end

      // A first buffer from which the running pass takes no block (a count of zero, or a(4) of
      // zero with every block in the other buffer) is open again, here two steps after the begin.
      if (status[STATUS_RUNNING] && first + ended <= last && began[first + ended]
          && cfg_last_request_cycle > begin_high[first + ended] + 2 * STEP_CYCLES) begin
        int p;
        p = first + ended;
        for (int t = 0; t < TILES; t++) begin
          int buffer;
          buffer = slot_first_buffer[p][t];
          if ((pass_tile_count[p][t] == 0 || pass_first_size[p][t] == 0)
              && !(p < last && pushed[p + 1] && slot_commits[p + 1][t][buffer]) && status[commit_bit(t, buffer)]) begin
            fail($sformatf("STATUS reads %08h during pass %0d, %s stays committed though the pass takes no block from it",
                           status, p, target_name(t, buffer)));
          end
        end
      end

      register_read(ADDRESS_COUNT, count);
      count_request = cfg_last_request_cycle;
      now_ended = int'(16'(count[15:0] - 16'(count_base)));
      if (now_ended > ended + 1) begin
        fail($sformatf("COUNT went from %0d to %0d passes between two reads", ended, now_ended));
      end
      if (now_ended > passes) begin
        fail_fatal($sformatf("COUNT shows %0d passes ended, %0d were started", now_ended, passes));
      end
      while (ended < now_ended) begin
        int p;
        p = first + ended;
        if (!started[p]) begin
          fail_fatal($sformatf("COUNT shows pass %0d ended before its START was written", p));
        end
        if (!began[p]) begin
          began[p] = 1;
          begin_low[p] = pending_low[p];
          begin_high[p] = cfg_last_ack_cycle;
        end
        end_low[p] = count_low > begin_low[p] ? count_low : begin_low[p];
        end_high[p] = cfg_last_ack_cycle;
        bracket_valid[p] = now_ended == ended + 1;
        register_read(ADDRESS_PASS_CYCLES, value);
        register_read(ADDRESS_COUNT, count);
        if (int'(16'(count[15:0] - 16'(count_base))) != now_ended) begin
          fail($sformatf("pass %0d: the next pass ended before PASS_CYCLES could be read", p));
        end
        check_pass_cycles(p, p, value);
        register_check(ADDRESS_ERROR, 32'(pass_error[p]), 32'h7, $sformatf("ERROR after pass %0d", p));

        // A tile that crossed reopens its first buffer once it has read the buffer's last
        // block, so the next pass's beats for it, sent ahead of any activation beat, go in
        // while this pass still runs.
        if (p < last && pushed[p + 1]) begin
          for (int t = 0; t < TILES; t++) begin
            int buffer;
            buffer = slot_first_buffer[p][t];
            if (pass_crossing[p][t] && slot_commit_early[p + 1][t][buffer]
                && (slot_commit_cycle[p + 1][t][buffer] < 0 || slot_commit_cycle[p + 1][t][buffer] >= end_low[p])) begin
              fail($sformatf("pass %0d: %s was not reopened for pass %0d before the pass ended", p, target_name(t, buffer), p + 1));
            end
          end
        end
        ended++;
      end
      count_low = count_request;

      // a held commit beat
      if (holding) begin
        bit due;
        due = 0;
        if (play_hold_mode == HOLD_AFTER_DRAIN) begin
          due = started[play_hold_pass] && drains_completed - drains_base >= drains_before;
        end else begin
          due = began[play_hold_pass] && cycle >= begin_high[play_hold_pass] + play_hold_cycles;
        end
        if (due) begin
          register_read(ADDRESS_STATUS, status);
          if (status[commit_bit(play_hold_tile, hold_target)]) begin
            fail($sformatf("STATUS reads %08h, %s committed before its commit beat", status, target_name(play_hold_tile, hold_target)));
          end
          if (play_hold_mode == HOLD_AFTER_DRAIN && (status[STATUS_RUNNING] || !status[STATUS_START_PENDING])) begin
            fail($sformatf("STATUS reads %08h, the pass must wait for %s", status, target_name(play_hold_tile, hold_target)));
          end
          if (play_hold_mode == HOLD_INTO_PASS && !status[STATUS_RUNNING]) begin
            fail($sformatf("STATUS reads %08h, the pass must run while %s is loaded", status, target_name(play_hold_tile, hold_target)));
          end
          if (began[play_hold_pass]) begin
            $display("commit of %s released %0d to %0d cycles after pass %0d began", target_name(play_hold_tile, hold_target),
                     cycle - begin_high[play_hold_pass], cycle - begin_low[play_hold_pass], play_hold_pass);
          end else begin
            $display("commit of %s released before pass %0d began", target_name(play_hold_tile, hold_target), play_hold_pass);
          end
          load_queue.push_front(held);
          hold_release_cycle = cycle;
          holding = 0;
        end
      end

      if (ended == passes && drains_completed - drains_base == drains_needed && !holding) begin
        break;
      end
      if (cycle > stop) begin
        fail_fatal($sformatf("case %s: %0d of %0d passes and %0d of %0d drains done after %0d cycles",
                             case_name, ended, passes, drains_completed - drains_base, drains_needed, cycle));
      end
    end
  endtask

  // runs

  task automatic setup_dense_steps();
    play_start_first = 1;
  endtask

  task automatic setup_sparse_preload();
    int largest;
    play_preload = 1;
    play_hold_mode = HOLD_AFTER_DRAIN;
    play_hold_pass = case_pass_count - 1;
    play_hold_second = 0;
    largest = -1;
    for (int t = 0; t < TILES; t++) begin
      if (pass_tile_count[play_hold_pass][t] > largest) begin
        largest = pass_tile_count[play_hold_pass][t];
        play_hold_tile = t;
      end
    end
  endtask

  task automatic setup_stream();
    int largest;
    play_preload = 1;
    play_hold_mode = HOLD_INTO_PASS;
    play_hold_second = 1;
    largest = -1;
    for (int p = 0; p < case_pass_count; p++) begin
      for (int t = 0; t < TILES; t++) begin
        if (pass_crossing[p][t] && (p > play_hold_pass || pass_tile_count[p][t] > largest)) begin
          play_hold_pass = p;
          play_hold_tile = t;
          largest = pass_tile_count[p][t];
        end
      end
    end
    if (largest < 0) begin
      fail_fatal("case stream has no tile that needs its second buffer");
    end
  endtask

  // the commit of a second buffer that the tile needs from its first step, held for 400 cycles
  task automatic setup_sparse_fields();
    int smallest;
    play_hold_mode = HOLD_INTO_PASS;
    play_hold_second = 1;
    play_hold_cycles = 400;
    smallest = BLOCKS_PER_BUFFER + 1;
    for (int p = 0; p < case_pass_count; p++) begin
      for (int t = 0; t < TILES; t++) begin
        if (pass_crossing[p][t] && pass_first_size[p][t] <= smallest) begin
          play_hold_pass = p;
          play_hold_tile = t;
          smallest = pass_first_size[p][t];
        end
      end
    end
    if (smallest != 0) begin
      fail_fatal("case sparse_fields has no tile with an empty first buffer");
    end
  endtask

  task automatic setup_accumulate();
    play_preload = 1;
  endtask

  task automatic setup_backpressure();
    play_preload = 1;
    load_gap_percent = 30;
    load_noise = 1;
    drain_ready_percent = 55;
    // the receiver stalls before each of the last 24 beats of a drain, so the engine waits
    // with its last beats unread
    drain_end_stall = 6;
    cfg_noise = 1;
  endtask

  task automatic setup_breach();
    play_preload = 0;
  endtask

  task automatic run_breach();
    logic [31:0] expected;

    expected = 32'(pass_error[case_pass_count - 1]);
    if (expected == 0) begin
      fail_fatal("case breach expects no ERROR bit");
    end
    register_check(ADDRESS_STATUS, 32'(1 << STATUS_ERROR), 32'(1 << STATUS_ERROR), "STATUS error bit after a breach");
    register_write(ADDRESS_ERROR, 32'h0);
    register_check(ADDRESS_ERROR, expected, 32'hFFFF_FFFF, "ERROR after writing zero");
    register_write(ADDRESS_ERROR, ERROR_LANE);
    register_check(ADDRESS_ERROR, expected & ~ERROR_LANE, 32'hFFFF_FFFF, "ERROR after clearing the lane bit");
    register_write(ADDRESS_ERROR, 32'hFFFF_FFFF);
    register_check(ADDRESS_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after clearing every bit");
    register_check(ADDRESS_STATUS, 32'h0, 32'(1 << STATUS_ERROR), "STATUS error bit after clearing ERROR");
  endtask

  // Core resets one cycle long at eight points, four cycles apart, of a pass whose every block
  // carries a lane conflict. A tile or merge stage that kept working through such a reset
  // would report the conflict after it, so ERROR must read zero after each one.
  task automatic run_reset_pulses();
    int pass_index;
    longint target;

    pass_index = case_pass_count - 1;
    for (int k = 0; k < 8; k++) begin
      register_write(ADDRESS_COMMAND, COMMAND_START);
      stage_pass(pass_index, 2, 0);
      push_staged();
      wait_loads_taken(4000);
      target = slot_last_accept[2] + 6 * STEP_CYCLES + 4 * k;
      if (cycle > target - 8) begin
        fail_fatal("bench: the reset point passed before the loads were done");
      end
      wait_cycle(target);
      if (trace) begin
        $display("trace %0d: one-cycle core reset %0d cycles after the last load beat", cycle, cycle - slot_last_accept[2]);
      end
      core_reset_assert();
      core_reset_release_after(0);
      cfg_next_cycle();
      check_after_core_reset(32'h0);
    end

    // the same pass once more, to its end
    register_write(ADDRESS_COMMAND, COMMAND_START);
    stage_pass(pass_index, 2, 0);
    push_staged();
    drain_expect.push_back(pass_drain[pass_index]);
    register_write(ADDRESS_COMMAND, COMMAND_DRAIN);
    wait_counts(1, 1, 20000);
    register_check(ADDRESS_ERROR, ERROR_LANE, 32'hFFFF_FFFF, $sformatf("ERROR after pass %0d alone", pass_index));
  endtask

  // The activation beats of a preloaded pass wait for the running pass to end, so the reload is
  // measured from the first beat after the longest wait in their stream.
  function automatic longint reload_cycles(input int slot);
    longint gap;
    int after;
    gap = 0;
    after = 0;
    for (int i = 1; i < slot_activation_cycles[slot].size(); i++) begin
      if (slot_activation_cycles[slot][i] - slot_activation_cycles[slot][i - 1] > gap) begin
        gap = slot_activation_cycles[slot][i] - slot_activation_cycles[slot][i - 1];
        after = i;
      end
    end
    if (gap <= 4) begin
      after = 0;
    end
    return slot_last_activation[slot] - slot_activation_cycles[slot][after] + 1;
  endfunction

  task automatic setup_workload();
    play_preload = 1;
    play_start_first = 1;
  endtask

  task automatic run_workload();
    int lowest;
    int highest;
    int block_sum;
    int measured [$];
    longint own [PASSES_MAX];
    real figure;
    real start_overhead;
    real reload;
    int reload_count;

    // rate from the PASS_CYCLES of the two passes with the most different block counts
    lowest = 0;
    highest = 0;
    block_sum = 0;
    start_overhead = 0.0;
    for (int p = 0; p < case_pass_count; p++) begin
      if (pass_blocks[p] < pass_blocks[lowest]) begin
        lowest = p;
      end
      if (pass_blocks[p] > pass_blocks[highest]) begin
        highest = p;
      end
      block_sum += pass_blocks[p];
      start_overhead += real'(result_cycles[p] - STEP_CYCLES * result_steps[p]);
    end
    start_overhead /= real'(case_pass_count);
    if (pass_blocks[highest] > pass_blocks[lowest]) begin
      figure = real'(result_cycles[highest] - result_cycles[lowest]) / real'(pass_blocks[highest] - pass_blocks[lowest]);
    end else begin
      figure = real'(result_cycles[highest] - STEP_CYCLES - PASS_TAIL_CYCLES) / real'(pass_blocks[highest]);
    end

    // The bench's own count runs from a pass's last load beat, which lets the pending start
    // begin, to the first beat of the drain queued behind it. Two such passes of different
    // block counts must differ by as many cycles as their PASS_CYCLES do.
    for (int p = 0; p < case_pass_count; p++) begin
      int order;
      order = drain_sequence[p];
      if (order < 0 || start_request_cycle[p] >= slot_last_accept[p] || drain_request_cycle[p] >= end_low[p]) begin
        continue;
      end
      if (p > 0 && end_high[p - 1] >= slot_last_accept[p]) begin
        continue;
      end
      if (order > 0 && drain_finished[order - 1] >= slot_last_accept[p]) begin
        continue;
      end
      own[p] = drain_started[order] - slot_last_accept[p];
      $display("pass %0d: %0d cycles from its last load beat to its drain, %0d more than PASS_CYCLES", p, own[p], own[p] - result_cycles[p]);
      measured.push_back(p);
    end
    begin
      int first;
      int second;
      first = -1;
      second = -1;
      foreach (measured[i]) begin
        foreach (measured[j]) begin
          if (pass_blocks[measured[j]] > pass_blocks[measured[i]]
              && (first < 0 || pass_blocks[measured[j]] - pass_blocks[measured[i]] > pass_blocks[second] - pass_blocks[first])) begin
            first = measured[i];
            second = measured[j];
          end
        end
      end
      if (first < 0) begin
        fail("workload: no two passes of different block counts for the bench's own count");
      end else begin
        $display("bench count: passes %0d and %0d, %0d blocks apart, %0.2f cycles a block",
                 first, second, pass_blocks[second] - pass_blocks[first],
                 real'(own[second] - own[first]) / real'(pass_blocks[second] - pass_blocks[first]));
        if ((own[second] - own[first]) - (result_cycles[second] - result_cycles[first]) > 2
            || (own[second] - own[first]) - (result_cycles[second] - result_cycles[first]) < -2) begin
          fail($sformatf("passes %0d and %0d differ by %0d cycles in PASS_CYCLES and by %0d in the bench's own count",
                         first, second, result_cycles[second] - result_cycles[first], own[second] - own[first]));
        end
      end
    end

    reload = 0.0;
    reload_count = 0;
    for (int p = 1; p < case_pass_count; p++) begin
      if (slot_activation_cycles[p].size() > 0) begin
        reload += real'(reload_cycles(p));
        reload_count++;
      end
    end
    if (reload_count > 0) begin
      reload /= real'(reload_count);
    end

    $display("FIGURE cycles_per_block %0.2f", figure);
    $display("FIGURE pass_start_cycles %0.1f", start_overhead);
    $display("FIGURE drain_cycles %0.1f", real'(drain_cycles_sum) / real'(drain_cycles_count));
    $display("FIGURE activation_reload_cycles %0.1f", reload);
    $display("FIGURE sustained_cycles_per_block %0.2f", real'(last_drain_cycle - first_accept_cycle + 1) / real'(block_sum));
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] pending;
    logic [11:0] reserved [12];

    cfg_noise = 1;
    check_sweep();
    register_check(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after the clear sweep");

    // identification and reserved space
    register_check(ADDRESS_ID, {ID_CODE, 8'(REVISION), 8'(ROWS)}, 32'hFFFF_FFFF, "ID");
    reserved = '{12'h018, 12'h01C, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h040, 12'h100, 12'h43C, 12'h800, 12'hFFC};
    foreach (reserved[i]) begin
      register_check(reserved[i], 32'h0, 32'hFFFF_FFFF, "reserved address");
    end
    register_check(ADDRESS_COMMAND, 32'h0, 32'hFFFF_FFFF, "COMMAND");
    register_check(ADDRESS_SCRATCH, 32'h0, 32'hFFFF_FFFF, "SCRATCH after reset");
    register_check(ADDRESS_COUNT, 32'h0, 32'hFFFF_FFFF, "COUNT after reset");
    register_check(ADDRESS_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after reset");
    if (REVISION == 1) begin
      register_write(ADDRESS_ZERO_POINT, 32'hFFFF_FFFF);
      register_write(ADDRESS_ACT_MODE, 32'hFFFF_FFFF);
      register_check(ADDRESS_ZERO_POINT, 32'h0, 32'hFFFF_FFFF, "ZERO_POINT in the base");
      register_check(ADDRESS_ACT_MODE, 32'h0, 32'hFFFF_FFFF, "ACT_MODE in the base");
    end

    // scratch
    register_write(ADDRESS_SCRATCH, 32'hFFFF_FFFF);
    register_check(ADDRESS_SCRATCH, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "SCRATCH");
    register_write(ADDRESS_SCRATCH, 32'h5A5A_A5A5);
    register_check(ADDRESS_SCRATCH, 32'h5A5A_A5A5, 32'hFFFF_FFFF, "SCRATCH");
    register_write(12'h03F, 32'h0123_4567);
    register_check(ADDRESS_SCRATCH, 32'h0123_4567, 32'hFFFF_FFFF, "SCRATCH written with address bits 1:0 set");
    register_check(12'h03D, 32'h0123_4567, 32'hFFFF_FFFF, "SCRATCH read with address bits 1:0 set");
    register_write(12'h43C, 32'hDEAD_BEEF);
    register_write(12'h040, 32'hDEAD_BEEF);
    register_write(12'h018, 32'hDEAD_BEEF);
    register_check(ADDRESS_SCRATCH, 32'h0123_4567, 32'hFFFF_FFFF, "SCRATCH after writes to reserved addresses");
    register_check(12'h43C, 32'h0, 32'hFFFF_FFFF, "reserved address after a write");
    register_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    register_write(ADDRESS_COUNT, 32'hFFFF_FFFF);
    register_write(ADDRESS_PASS_CYCLES, 32'hFFFF_FFFF);
    register_write(ADDRESS_ID, 32'hFFFF_FFFF);
    register_check(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after writes to read-only registers");
    register_check(ADDRESS_COUNT, 32'h0, 32'hFFFF_FFFF, "COUNT after a write");
    register_check(ADDRESS_PASS_CYCLES, 32'h0, 32'hFFFF_FFFF, "PASS_CYCLES after a write");
    register_check(ADDRESS_ID, {ID_CODE, 8'(REVISION), 8'(ROWS)}, 32'hFFFF_FFFF, "ID after a write");

    // command overrun
    register_write(ADDRESS_COMMAND, COMMAND_START);
    register_check(ADDRESS_STATUS, 32'(1 << STATUS_START_PENDING), 32'hFFFF_FFFF, "STATUS with a start pending");
    register_check(ADDRESS_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after one START");
    register_write(ADDRESS_COMMAND, COMMAND_START);
    register_check(ADDRESS_ERROR, ERROR_OVERRUN, 32'hFFFF_FFFF, "ERROR after a second START");
    register_check(ADDRESS_STATUS, 32'(1 << STATUS_START_PENDING | 1 << STATUS_ERROR), 32'hFFFF_FFFF, "STATUS after an overrun");
    register_write(ADDRESS_ERROR, 32'h0);
    register_write(ADDRESS_ERROR, ERROR_LANE | ERROR_SLOT);
    register_check(ADDRESS_ERROR, ERROR_OVERRUN, 32'hFFFF_FFFF, "ERROR after writing other bits");
    register_write(ADDRESS_ERROR, ERROR_OVERRUN);
    register_check(ADDRESS_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after clearing the overrun");
    register_write(ADDRESS_COMMAND, COMMAND_DRAIN);
    pending = 32'(1 << STATUS_START_PENDING | 1 << STATUS_DRAIN);
    register_check(ADDRESS_STATUS, pending, 32'hFFFF_FFFF, "STATUS with a start and a drain pending");
    register_write(ADDRESS_COMMAND, COMMAND_DRAIN);
    register_check(ADDRESS_ERROR, ERROR_OVERRUN, 32'hFFFF_FFFF, "ERROR after a second DRAIN");
    register_write(ADDRESS_ERROR, 32'hFFFF_FFFF);
    register_check(ADDRESS_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after clearing");

    // one target at a time, the last one starting the pending pass
    drain_expect.push_back(pass_drain[0]);
    stage_pass(0, 0, 0);
    expected = pending;
    begin
      beat_t targets [$];
      foreach (staged[i]) begin
        if (beat_commit(staged[i].tag)) begin
          targets.push_back(staged[i]);
        end
      end
      foreach (targets[k]) begin
        int tile;
        int target;
        int beats;
        int memory_cycles;
        longint pushed_cycle;
        tile = beat_tile(targets[k].tag);
        target = beat_target(targets[k].tag);
        beats = 0;
        memory_cycles = 0;
        foreach (staged[i]) begin
          if (beat_tile(staged[i].tag) == tile && beat_target(staged[i].tag) == target) begin
            load_queue.push_back(staged[i]);
            beats++;
            memory_cycles += write_cycles(staged[i].tag);
          end
        end
        pushed_cycle = cycle;
        wait_loads_taken(2000);

        // beats for one tile sent back to back run at the rate of its memory's write port
        if (trace) begin
          $display("trace %0d: %0d beats for %s taken in %0d cycles, %0d cycles of its memory", cycle, beats,
                   target_name(tile, target), slot_last_accept[0] - pushed_cycle, memory_cycles);
        end
        if (slot_last_accept[0] - pushed_cycle > memory_cycles + 2) begin
          fail($sformatf("%0d beats for %s sent back to back took %0d cycles, their memory writes take %0d",
                         beats, target_name(tile, target), slot_last_accept[0] - pushed_cycle, memory_cycles));
        end
        core_cycles(8);
        expected[commit_bit(tile, target)] = 1'b1;
        if (k < targets.size() - 1) begin
          register_check(ADDRESS_STATUS, expected, 32'hFFFF_FFFF, $sformatf("STATUS after the commit of %s", target_name(tile, target)));
        end
      end
    end
    wait_counts(1, 1, 20000);
    check_pass_end(0, 0);
    register_check(ADDRESS_STATUS, next_buffer_bits(), 32'hFFFF_FFFF, "STATUS after the pass and drain");

    // a core reset returns the registers and next buffers to their reset values
    core_reset_assert();
    core_reset_release_after(12);
    cfg_next_cycle();
    check_after_core_reset(32'h0);
    register_check(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after a core reset");

    // both command bits at once queue the start ahead of the drain
    register_write(ADDRESS_COMMAND, COMMAND_START | COMMAND_DRAIN);
    register_check(ADDRESS_STATUS, pending, 32'hFFFF_FFFF, "STATUS after START and DRAIN in one write");
    drain_expect.push_back(pass_drain[0]);
    stage_pass(0, 0, 0);
    push_staged();
    register_write(ADDRESS_SCRATCH, 32'hC0FF_EE00);
    register_check(ADDRESS_SCRATCH, 32'hC0FF_EE00, 32'hFFFF_FFFF, "SCRATCH during a pass");
    wait_counts(1, 1, 20000);
    check_pass_end(0, 0);
    register_check(ADDRESS_STATUS, next_buffer_bits(), 32'hFFFF_FFFF, "STATUS after the second pass");
    register_check(ADDRESS_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR at the end");
  endtask

  task automatic run_core_reset();
    longint target;
    int drain_point;


    // mid-pass, with the same pass queued again behind it
    register_write(ADDRESS_SCRATCH, 32'h1234_5678);
    register_write(ADDRESS_COMMAND, COMMAND_START);
    stage_pass(0, 0, 0);
    push_staged();
    drain_expect.push_back(pass_drain[0]);
    register_write(ADDRESS_COMMAND, COMMAND_DRAIN);
    wait_loads_taken(4000);
    target = slot_last_accept[0] + STEP_CYCLES + $urandom_range(STEP_CYCLES * pass_blocks[0], 8);
    if (cycle > target - 8) begin
      fail_fatal("bench: the mid-pass reset point passed before the loads were done");
    end
    stage_pass(0, 1, 1);
    push_staged();
    wait_cycle(target);
    $display("core reset in the middle of a pass at cycle %0d", cycle);
    core_reset_assert();
    stage_pass(0, 0, 0);
    push_staged();
    core_reset_release_after(20);
    cfg_next_cycle();
    check_after_core_reset(32'h0000_FF00);

    register_write(ADDRESS_COMMAND, COMMAND_START);
    drain_expect.push_back(pass_drain[0]);
    register_write(ADDRESS_COMMAND, COMMAND_DRAIN);
    wait_counts(1, 1, 20000);
    check_pass_end(0, 0);

    // mid-drain, with load traffic for a later pass in flight
    stage_pass(0, 0, 0);
    push_staged();
    register_write(ADDRESS_COMMAND, COMMAND_START);
    drain_expect.push_back(pass_drain[0]);
    register_write(ADDRESS_COMMAND, COMMAND_DRAIN);
    drain_point = $urandom_range(DRAIN_BEATS - 40, 40);
    while (drain_beat < drain_point) begin
      @(negedge core_clk);
    end
    stage_pass(0, 1, 0);
    push_staged();
    core_cycles(3);
    $display("core reset in the middle of a drain at cycle %0d, beat %0d", cycle, drain_beat);
    core_reset_assert();
    stage_pass(0, 0, 0);
    push_staged();
    core_reset_release_after(20);
    cfg_next_cycle();
    check_after_core_reset(32'h000F_FF00);

    // a full pass and drain show that the sweep cleared everything
    register_write(ADDRESS_COMMAND, COMMAND_START);
    drain_expect.push_back(pass_drain[0]);
    register_write(ADDRESS_COMMAND, COMMAND_DRAIN);
    wait_counts(1, 1, 20000);
    check_pass_end(0, 0);
    register_check(ADDRESS_STATUS, next_buffer_bits(), 32'hFFFF_FFFF, "STATUS at the end");
  endtask

  localparam int PHASE_RAISED = 0;
  localparam int PHASE_IN_FLIGHT = 1;
  localparam int PHASE_ACKNOWLEDGED = 2;
  localparam int PHASE_LOWERED = 3;

  // One register access to SCRATCH with a core reset at the given phase of its handshake. With
  // the acknowledge seen, the request is held past the end of the reset, so a core side that
  // the reset cleared would take it again.
  task automatic access_with_core_reset(input bit write, input logic [31:0] data, input int phase, output logic [31:0] rdata);
    if ($realtime != cfg_ready_time) begin
      @(negedge cfg_clk);
      cfg_ready_time = $realtime;
    end
    if (phase == PHASE_RAISED) begin
      core_reset_assert();
      fork
        core_reset_release_after(24);
      join_none
    end
    cfg_raise(write, ADDRESS_SCRATCH, data);
    if (phase == PHASE_IN_FLIGHT) begin
      @(posedge cfg_clk);
      #0.1;
      core_reset_assert();
      fork
        core_reset_release_after(16);
      join_none
    end
    cfg_wait_ack(rdata);
    if (phase == PHASE_ACKNOWLEDGED) begin
      #0.1;
      core_reset_assert();
      fork
        core_reset_release_after(16);
      join_none
      wait_core_release();
      core_cycles(24);
    end
    cfg_lower();
    if (phase == PHASE_LOWERED) begin
      core_reset_assert();
      fork
        core_reset_release_after(24);
      join_none
    end
    cfg_wait_ack_low();
    wait_core_release();
  endtask

  task automatic run_cfg_reset();
    logic [31:0] value;
    logic [31:0] data;
    string phase_name [4];

    cfg_noise = 1;
    phase_name = '{"request raised", "request in flight", "acknowledge seen", "request lowered"};

    // core reset at each phase of a write and a read
    for (int phase = 0; phase < 4; phase++) begin
      logic [31:0] old;
      old = 32'h5555_0000 | 32'(phase);
      data = 32'hA000_0000 | 32'(phase);
      register_write(ADDRESS_SCRATCH, old);
      access_with_core_reset(1'b1, data, phase, value);
      cfg_next_cycle();
      register_read(ADDRESS_SCRATCH, value);
      if (phase == PHASE_RAISED ? value != data : phase == PHASE_IN_FLIGHT ? value != data && value != 32'h0 : value != 32'h0) begin
        fail($sformatf("SCRATCH reads %08h after a write of %08h with a core reset at %s", value, data, phase_name[phase]));
      end
      check_sweep();

      old = 32'hB000_0000 | 32'(phase);
      register_write(ADDRESS_SCRATCH, old);
      access_with_core_reset(1'b0, 32'h0, phase, value);
      if (phase == PHASE_RAISED ? value != 32'h0 : phase == PHASE_IN_FLIGHT ? value != old && value != 32'h0 : value != old) begin
        fail($sformatf("a read with a core reset at %s returns %08h, SCRATCH held %08h", phase_name[phase], value, old));
      end
      cfg_next_cycle();
      register_write(ADDRESS_SCRATCH, 32'hC000_0000 | 32'(phase));
      register_check(ADDRESS_SCRATCH, 32'hC000_0000 | 32'(phase), 32'hFFFF_FFFF,
                $sformatf("SCRATCH after a read with a core reset at %s", phase_name[phase]));
      check_sweep();
    end

    // cfg resets while a pass and its drain run
    register_write(ADDRESS_COMMAND, COMMAND_START);
    stage_pass(0, 0, 0);
    push_staged();
    drain_expect.push_back(pass_drain[0]);
    register_write(ADDRESS_COMMAND, COMMAND_DRAIN);
    register_write(ADDRESS_SCRATCH, 32'h0000_0001);

    // reset before the acknowledge, either outcome
    cfg_raise(1'b1, ADDRESS_SCRATCH, 32'h0000_0002);
    @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_reset_assert();
    repeat (4) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    cfg_next_cycle();
    register_read(ADDRESS_SCRATCH, value);
    if (value != 32'h1 && value != 32'h2) begin
      fail($sformatf("SCRATCH reads %08h after a write abandoned by a cfg reset", value));
    end

    // reset with the acknowledge seen and the request high, the write stands
    cfg_raise(1'b1, ADDRESS_SCRATCH, 32'h0000_0003);
    cfg_wait_ack(value);
    @(negedge cfg_clk);
    cfg_reset_assert();
    repeat (4) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    cfg_next_cycle();
    register_check(ADDRESS_SCRATCH, 32'h3, 32'hFFFF_FFFF, "SCRATCH after a cfg reset with the acknowledge high");

    // a read with the acknowledge seen keeps its data
    cfg_raise(1'b0, ADDRESS_SCRATCH, 32'h0);
    cfg_wait_ack(value);
    @(negedge cfg_clk);
    cfg_reset_assert();
    if (value != 32'h3) begin
      fail($sformatf("read before a cfg reset returns %08h, expected 00000003", value));
    end
    repeat (4) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    cfg_next_cycle();

    // request lowered, acknowledge still high
    cfg_raise(1'b1, ADDRESS_SCRATCH, 32'h0000_0004);
    cfg_wait_ack(value);
    cfg_lower();
    cfg_reset_assert();
    repeat (4) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    cfg_next_cycle();
    register_check(ADDRESS_SCRATCH, 32'h4, 32'hFFFF_FFFF, "SCRATCH after a cfg reset with the request lowered");

    // a request during the reset is never taken
    cfg_reset_assert();
    @(negedge cfg_clk);
    cfg_we = 1'b1;
    cfg_addr = ADDRESS_SCRATCH;
    cfg_wdata = 32'h0000_0005;
    cfg_req = 1'b1;
    repeat (4) @(negedge cfg_clk);
    cfg_req = 1'b0;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    cfg_next_cycle();
    register_check(ADDRESS_SCRATCH, 32'h4, 32'hFFFF_FFFF, "SCRATCH after a request held during a cfg reset");

    // the core was not disturbed
    wait_counts(1, 1, 20000);
    check_pass_end(0, 0);
    register_check(ADDRESS_STATUS, next_buffer_bits(), 32'hFFFF_FFFF, "STATUS at the end");
  endtask

  // resets against the clock edges and the register handshake

  // A cfg reset just before a core_clk edge, while a SCRATCH write crosses into the core. The
  // host is reset with the port and drops its request. The write happens once or not at all.
  task automatic cfg_reset_in_crossing(input int core_edges, input logic [31:0] old, input logic [31:0] data);
    logic [31:0] value;
    register_write(ADDRESS_SCRATCH, old);
    cfg_raise(1'b1, ADDRESS_SCRATCH, data);
    @(posedge cfg_clk);
    repeat (core_edges) @(posedge core_clk);
    #(period_ns - 0.005);
    cfg_reset_assert();
    repeat (2) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    cfg_next_cycle();
    register_read(ADDRESS_SCRATCH, value);
    if (value != old && value != data) begin
      fail($sformatf("SCRATCH reads %08h after a cfg reset %0d core_clk edges into a write of %08h over %08h",
                     value, core_edges, data, old));
    end
  endtask

  // A START whose request is held high through a cfg reset that falls the given number of
  // cfg_clk cycles after the request was raised. The held request must not be taken again,
  // so the start is pending at most once. Returns whether cfg_ack was seen before the reset,
  // and whether the start stands.
  task automatic start_through_cfg_reset(input int reset_point, output bit acknowledged, output bit pending);
    logic [31:0] value;
    acknowledged = 0;
    cfg_raise(1'b1, ADDRESS_COMMAND, COMMAND_START);
    repeat (reset_point) begin
      @(posedge cfg_clk);
      acknowledged |= cfg_ack;
    end
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (2) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;

    repeat (16) begin
      @(posedge cfg_clk);
      if (cfg_ack) begin
        fail($sformatf("cfg_ack high for a request held through a cfg reset %0d cycles after it was raised", reset_point));
        break;
      end
    end
    cfg_lower();
    cfg_wait_ack_low();

    register_read(ADDRESS_STATUS, value);
    pending = value[STATUS_START_PENDING];
    if (acknowledged && !pending) begin
      fail($sformatf("a START acknowledged before a cfg reset %0d cycles after its request is not pending", reset_point));
    end
    register_check(ADDRESS_ERROR, 32'h0, ERROR_OVERRUN,
                   $sformatf("command overrun after a START held through a cfg reset %0d cycles after its request", reset_point));
  endtask

  task automatic run_reset_timing();
    real offset [3];
    bit acknowledged;
    bit pending;
    bit between;

    // cfg resets while a write is in the request synchronizer
    for (int k = 0; k < 4; k++) begin
      cfg_reset_in_crossing(k, 32'h3300_0000 | 32'(k), 32'hCC00_0000 | 32'(k));
    end

    // a START held through a cfg reset at each point of its handshake, then a core reset
    // to clear it
    between = 0;
    for (int point = 1; point <= 6; point++) begin
      start_through_cfg_reset(point, acknowledged, pending);
      $display("cfg reset %0d cycles after a START: acknowledge %0s, start %0s", point,
               acknowledged ? "seen" : "not seen", pending ? "pending" : "not pending");
      between |= pending && !acknowledged;
      core_reset_assert();
      core_reset_release_after(2);
      cfg_next_cycle();
      check_sweep();
    end
    if (!between) begin
      fail("bench: no cfg reset fell between the take of a START and its acknowledge");
    end

    // core resets just before an edge, just after one and in mid-cycle, with load beats
    // offered and a drain running
    offset = '{period_ns - 0.005, 0.005, 0.3};
    for (int k = 0; k < 6; k++) begin
      drain_expect.push_back(-1);
      register_write(ADDRESS_COMMAND, COMMAND_DRAIN);
      stage_pass(0, 0, 0);
      push_staged();
      while (drain_beat < 20 + 30 * k) begin
        @(negedge core_clk);
      end
      @(posedge core_clk);
      #(offset[k % 3]);
      if (trace) begin
        $display("trace %0d: core reset %0.3f ns after an edge, held for %0d cycles", cycle, offset[k % 3], k / 3);
      end
      core_reset_assert();

      // one beat that commits nothing is offered across the release, and the whole pass
      // after the last reset
      stage_pass(0, 0, 0);
      if (k < 5) begin
        beat_t single;
        foreach (staged[i]) begin
          if (!beat_commit(staged[i].tag)) begin
            single = staged[i];
            break;
          end
        end
        staged.delete();
        staged.push_back(single);
      end
      push_staged();
      core_reset_release_after(k / 3);
      cfg_next_cycle();
      check_after_core_reset(32'h000F_FF00);
      wait_loads_taken(4000);
    end

    // the last loads run the pass to its drain
    register_write(ADDRESS_COMMAND, COMMAND_START);
    drain_expect.push_back(pass_drain[0]);
    register_write(ADDRESS_COMMAND, COMMAND_DRAIN);
    wait_counts(1, 1, 20000);
    check_pass_end(0, 0);
  endtask

  // second buffers committed at different times

  // Tile 1's second buffer is committed just after the prefetch decision of its block 32, and
  // tile 0's soon after the begin. Tile 0's blocks 33 to 39 name lanes that tile 1's block 32
  // names with another slot, so the results hold only while the whole array idles together.
  task automatic run_late_crossing();
    beat_t held;
    int second;
    longint ready;
    longint begin_bound;
    longint early;
    longint late;
    longint decision;
    int fewest;
    int most;
    int idle;
    logic [31:0] value;

    if (!pass_crossing[0][0] || !pass_crossing[0][1] || pass_first_size[0][1] != BLOCKS_PER_BUFFER) begin
      fail_fatal("case late_crossing: tiles 0 and 1 must cross from a full first buffer");
    end
    register_write(ADDRESS_COMMAND, COMMAND_START);
    drain_expect.push_back(pass_drain[0]);
    register_write(ADDRESS_COMMAND, COMMAND_DRAIN);
    stage_pass(0, 0, 0);
    second = 1 - slot_first_buffer[0][1];
    held = take_commit(1, second);
    push_staged();

    // the pass can begin once the last activation commit beat is taken
    ready = -1;
    while (ready < 0) begin
      @(negedge core_clk);
      ready = cycle;
      for (int t = 0; t < TILES; t++) begin
        if (slot_commit_cycle[0][t][TARGET_BANK] < 0) begin
          ready = -1;
        end
      end
    end
    wait_status(STATUS_START_PENDING, 1'b0, 400);
    begin_bound = cfg_last_ack_cycle;

    // the step of block 31 starts 32 cycles a block after the start step
    decision = STEP_CYCLES * (BLOCKS_PER_BUFFER + 1) - STEP_CYCLES;
    wait_cycle(begin_bound + decision + 16);
    load_queue.push_front(held);
    wait_counts(1, 1, 20000);

    early = slot_commit_cycle[0][0][1 - slot_first_buffer[0][0]];
    late = slot_commit_cycle[0][1][second];
    $display("second buffers committed %0d to %0d cycles (tile 0) and %0d to %0d cycles (tile 1) after the begin",
             early - begin_bound, early - ready, late - begin_bound, late - ready);
    if (early < 0 || early > ready + decision) begin
      fail("bench: tile 0's second buffer was not committed before the step of block 31");
    end

    // one idle step at least, and no more than the case's clashes cover
    register_read(ADDRESS_PASS_CYCLES, value);
    idle = int'(value[31:16]) - pass_blocks[0];
    fewest = int'((late - begin_bound - decision) / STEP_CYCLES) + 1;
    most = int'((late + 8 - ready - decision) / STEP_CYCLES) + 1;
    $display("pass 0: %0d blocks, %0d steps, %0d cycles", pass_blocks[0], value[31:16], value[15:0]);
    if (idle < fewest || idle > most) begin
      fail($sformatf("pass 0: %0d idle steps, the commit of tile 1's second buffer gives %0d to %0d", idle, fewest, most));
    end
    if (idle > 7) begin
      fail($sformatf("bench: %0d idle steps, more than the case's clashes cover", idle));
    end
    if (int'(value[15:0]) != STEP_CYCLES * (int'(value[31:16]) + 1) + PASS_TAIL_CYCLES) begin
      fail($sformatf("pass 0: PASS_CYCLES gives %0d cycles for %0d steps", value[15:0], value[31:16]));
    end
    register_check(ADDRESS_ERROR, 32'(pass_error[0]), 32'h7, "ERROR after pass 0");
  endtask

  // activation banks and block counts across passes

  task automatic wait_status(input int index, input bit value, input int limit);
    logic [31:0] status;
    longint stop;
    stop = cycle + limit;
    do begin
      register_read(ADDRESS_STATUS, status);
    end while (status[index] != value && cycle < stop);
    if (status[index] != value) begin
      fail_fatal($sformatf("STATUS bit %0d not %0d within %0d cycles", index, value, limit));
    end
  endtask

  // low is the request of the last poll that did not yet see the end
  task automatic wait_passes(input int passes, input int limit, output longint low, output longint high);
    logic [31:0] value;
    longint stop;
    stop = cycle + limit;
    low = cfg_last_request_cycle;
    forever begin
      register_read(ADDRESS_COUNT, value);
      if (value[15:0] == 16'(passes)) begin
        break;
      end
      if (cycle >= stop) begin
        fail_fatal($sformatf("COUNT reads %08h, %0d passes not ended within %0d cycles", value, passes, limit));
      end
      low = cfg_last_request_cycle;
    end
    high = cfg_last_ack_cycle;
  endtask

  function automatic void take_activations(ref beat_t taken [$]);
    beat_t kept [$];
    foreach (staged[i]) begin
      if (beat_target(staged[i].tag) == TARGET_BANK) begin
        taken.push_back(staged[i]);
      end else begin
        kept.push_back(staged[i]);
      end
    end
    staged = kept;
  endfunction

  task automatic check_waiting_start(input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] status;
    register_read(ADDRESS_STATUS, status);
    if ((status & mask) != (expected & mask)) begin
      fail($sformatf("STATUS reads %08h %s, expected %08h under mask %08h", status, what, expected, mask));
    end
  endtask

  // Pass 1's beats, its activations and tile 0's count among them, are sent while pass 0 runs, and
  // its START is written behind pass 0's DRAIN. Then pass 0 runs again with its START written
  // before its activation beats, and pass 1 with its START written before the segment beat that
  // carries tile 0's count.
  task automatic run_bank_hold();
    longint low;
    longint high;
    longint ended;
    int first;
    beat_t activations [$];
    beat_t segment;
    logic [31:0] expected;
    logic [31:0] mask;

    if (!pass_crossing[0][0] || pass_tile_count[1][0] == pass_tile_count[0][0]) begin
      fail_fatal("case stream: tile 0 must cross in pass 0 and have another count in pass 1");
    end

    stage_pass(0, 0, 0);
    push_staged();
    register_write(ADDRESS_COMMAND, COMMAND_START);
    drain_expect.push_back(pass_drain[0]);
    register_write(ADDRESS_COMMAND, COMMAND_DRAIN);
    wait_status(STATUS_RUNNING, 1'b1, 6000);
    stage_pass(1, 1, 1);
    push_staged();
    register_write(ADDRESS_COMMAND, COMMAND_START);

    // pass 0 must keep its own count and activations
    wait_passes(1, 10000, low, high);
    check_pass_end(0, 0);
    first = slot_first_buffer[1][0];
    ended = low;
    $display("pass 1: tile 0 buffer %s committed %0d cycles and first activation beat taken %0d cycles before pass 0 ended",
             first == 0 ? "A" : "B", high - slot_commit_cycle[1][0][first], high - slot_first_activation[1]);
    if (slot_commit_cycle[1][0][first] < 0 || slot_commit_cycle[1][0][first] >= ended) begin
      fail("bench: tile 0's segment beat for pass 1 was not written while pass 0 ran");
    end
    if (slot_first_activation[1] < 0 || slot_first_activation[1] >= ended) begin
      fail("bench: no activation beat of pass 1 was taken while pass 0 ran");
    end
    for (int t = 0; t < TILES; t++) begin
      if (slot_commit_cycle[1][t][TARGET_BANK] >= 0 && slot_commit_cycle[1][t][TARGET_BANK] < ended) begin
        fail($sformatf("the commit beat of %s for pass 1 was taken while pass 0 still read the bank",
                       target_name(t, TARGET_BANK)));
      end
    end
    wait_counts(1, 1, 10000);
    drain_expect.push_back(pass_drain[1]);
    register_write(ADDRESS_COMMAND, COMMAND_DRAIN);
    wait_passes(2, 10000, low, high);
    check_pass_end(1, 1);
    wait_counts(2, 2, 10000);

    // pass 0 again, its START written before its activation beats
    stage_pass(0, 2, 0);
    take_activations(activations);
    push_staged();
    register_write(ADDRESS_COMMAND, COMMAND_START);
    drain_expect.push_back(pass_drain[0]);
    register_write(ADDRESS_COMMAND, COMMAND_DRAIN);
    wait_loads_taken(4000);
    core_cycles(300);
    expected = 32'(1 << STATUS_START_PENDING | 1 << STATUS_DRAIN);
    mask = 32'h000F_FF07;
    for (int t = 0; t < TILES; t++) begin
      expected[commit_bit(t, slot_first_buffer[2][t])] = 1'b1;
      expected[commit_bit(t, 1 - slot_first_buffer[2][t])] = pass_crossing[0][t];
    end
    check_waiting_start(expected, mask, "with every buffer committed and the activation beats not sent");
    register_check(ADDRESS_COUNT, 32'h0002_0002, 32'hFFFF_FFFF, "COUNT before the activation beats");
    foreach (activations[i]) begin
      load_queue.push_back(activations[i]);
    end
    wait_counts(3, 3, 20000);
    check_pass_end(0, 2);

    // pass 1 again, its START written before the segment beat that carries tile 0's count
    stage_pass(1, 3, 0);
    first = slot_first_buffer[3][0];
    segment = take_commit(0, first);
    push_staged();
    register_write(ADDRESS_COMMAND, COMMAND_START);
    drain_expect.push_back(pass_drain[1]);
    register_write(ADDRESS_COMMAND, COMMAND_DRAIN);
    wait_loads_taken(4000);
    core_cycles(300);
    expected = 32'(1 << STATUS_START_PENDING | 1 << STATUS_DRAIN) | 32'h0000_0F00;
    mask = 32'h0000_0F07 | 32'(1) << commit_bit(0, first);
    check_waiting_start(expected, mask, "with the activations committed and tile 0's segment beat not sent");
    load_queue.push_back(segment);
    wait_counts(4, 4, 20000);
    check_pass_end(1, 3);
  endtask

  // order of START and DRAIN

  task automatic check_drain_pause(input int beat, input string what);
    logic [31:0] status;
    while (!(drain_beat == beat && drain_stall > 0)) begin
      @(negedge core_clk);
    end
    register_read(ADDRESS_STATUS, status);
    if (drain_beat != beat) begin
      fail_fatal($sformatf("bench: the drain went on before STATUS was read %s", what));
    end
    if (status[11:8] != 4'hF) begin
      fail($sformatf("bench: STATUS reads %08h %s, pass 1's activations are not committed yet", status, what));
    end
    if (status[STATUS_RUNNING] || !status[STATUS_START_PENDING] || !status[STATUS_DRAIN]) begin
      fail($sformatf("STATUS reads %08h %s, the START must wait for the drain to end", status, what));
    end
  endtask

  // DRAIN then START written during pass 0, so pass 1 starts from zero while the receiver stalls
  // the end of the drain. START then DRAIN during pass 1, so pass 2 adds onto pass 1 before the
  // drain, which waits at pass 1's end until pass 2 has had its activations and has run.
  task automatic run_drain_order();
    logic [31:0] status;
    longint low;
    longint high;
    beat_t activations [$];

    if (pass_drain[0] < 0 || pass_drain[1] >= 0 || pass_drain[2] < 0) begin
      fail_fatal("case command_order: drains must follow passes 0 and 2 alone");
    end

    stage_pass(0, 0, 0);
    push_staged();
    register_write(ADDRESS_COMMAND, COMMAND_START);
    wait_status(STATUS_RUNNING, 1'b1, 6000);
    drain_expect.push_back(pass_drain[0]);
    register_write(ADDRESS_COMMAND, COMMAND_DRAIN);
    stage_pass(1, 1, 1);
    push_staged();
    register_write(ADDRESS_COMMAND, COMMAND_START);
    register_read(ADDRESS_STATUS, status);
    if (!status[STATUS_RUNNING] || !status[STATUS_START_PENDING] || !status[STATUS_DRAIN]) begin
      fail_fatal($sformatf("bench: STATUS reads %08h, pass 0 ended before DRAIN and START were written", status));
    end

    // receiver stalls with ten beats left and with the last beat waiting
    drain_pauses[DRAIN_BEATS - 10] = 300;
    drain_pauses[DRAIN_BEATS - 1] = 300;
    check_drain_pause(DRAIN_BEATS - 10, "with ten drain beats left");
    check_pass_end(0, 0);
    check_drain_pause(DRAIN_BEATS - 1, "with the last drain beat waiting");
    drain_pauses.delete();

    wait_status(STATUS_RUNNING, 1'b1, 6000);
    stage_pass(2, 2, 1);
    take_activations(activations);
    push_staged();
    register_write(ADDRESS_COMMAND, COMMAND_START);
    drain_expect.push_back(pass_drain[2]);
    register_write(ADDRESS_COMMAND, COMMAND_DRAIN);
    register_read(ADDRESS_STATUS, status);
    if (!status[STATUS_RUNNING] || !status[STATUS_START_PENDING] || !status[STATUS_DRAIN]) begin
      fail_fatal($sformatf("bench: STATUS reads %08h, pass 1 ended before START and DRAIN were written", status));
    end
    wait_passes(2, 10000, low, high);
    check_pass_end(1, 1);

    // both wait at the pass end, the START first
    core_cycles(400);
    check_waiting_start(32'(1 << STATUS_START_PENDING | 1 << STATUS_DRAIN), 32'h0000_0F0F,
                        "with a START and then a DRAIN pending and pass 2's activations not sent");
    if (drain_first_valid >= 0 || drains_completed != 1) begin
      fail("the drain written after pass 2's START began before pass 2");
    end
    foreach (activations[i]) begin
      load_queue.push_back(activations[i]);
    end
    wait_counts(3, 2, 20000);
    check_pass_end(2, 2);
  endtask

  // main

  function automatic string case_of(input string name);
    case (name)
      "workload", "dense_steps", "sparse_preload", "stream", "accumulate", "breach", "sparse_fields", "late_crossing": return name;
      "backpressure": return "sparse_preload";
      "bank_hold": return "stream";
      "drain_order": return "command_order";
      "core_reset", "cfg_reset", "reset_timing", "registers": return "small";
      default: return "";
    endcase
  endfunction

  // settings and records that one test of a run must not pass on to the next
  function automatic void clear_test_state();
    play_preload = 0;
    play_start_first = 0;
    play_hold_mode = HOLD_NONE;
    play_hold_pass = 0;
    play_hold_tile = 0;
    play_hold_second = 0;
    play_hold_cycles = 1100;
    load_gap_percent = 0;
    load_noise = 0;
    cfg_noise = 0;
    drain_ready_percent = 100;
    drain_end_stall = 0;
    drain_stall = 0;
    drain_pauses.delete();
    drains_completed = 0;
    drain_cycles_sum = 0;
    drain_cycles_count = 0;
    last_drain_cycle = 0;
    first_accept_cycle = -1;
    beats_accepted = 0;
    rate_violations = 0;
    hold_release_cycle = 0;
    for (int t = 0; t < TILES; t++) begin
      bench_next[t] = 0;
      previous_used[t][0] = 0;
      previous_used[t][1] = 0;
    end
    for (int k = 0; k < 8; k++) begin
      history_tile[k] = 0;
      history_kind[k] = 0;
      history_cycle[k] = 0;
    end
    history_count = 0;
    for (int p = 0; p < PASSES_MAX; p++) begin
      slot_last_accept[p] = -1;
      slot_first_activation[p] = -1;
      slot_last_activation[p] = -1;
      slot_activation_cycles[p].delete();
      begin_low[p] = 0;
      begin_high[p] = 0;
      end_low[p] = 0;
      end_high[p] = 0;
      bracket_valid[p] = 0;
      idle_expected[p] = 0;
      result_cycles[p] = 0;
      result_steps[p] = 0;
      start_request_cycle[p] = 0;
      drain_request_cycle[p] = 0;
      drain_sequence[p] = -1;
      for (int t = 0; t < TILES; t++) begin
        slot_first_buffer[p][t] = 0;
        for (int target = 0; target < 3; target++) begin
          slot_commits[p][t][target] = 0;
          slot_commit_cycle[p][t][target] = -1;
          slot_commit_early[p][t][target] = 0;
        end
      end
    end
  endfunction

  // Both resets between two tests of a run, with the timing of reset_all. The core reset goes
  // through the bench's own tracking, because the port checks are active by then.
  task automatic reset_between_tests();
    core_reset_assert();
    cfg_reset_assert();
    repeat (5) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    core_reset_release();
    repeat (2) @(negedge cfg_clk);
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": setup_workload();
      "dense_steps": setup_dense_steps();
      "sparse_preload": setup_sparse_preload();
      "stream": setup_stream();
      "sparse_fields": setup_sparse_fields();
      "accumulate": setup_accumulate();
      "backpressure": setup_backpressure();
      "breach": setup_breach();
      "core_reset": run_core_reset();
      "cfg_reset": run_cfg_reset();
      "reset_timing": run_reset_timing();
      "registers": run_registers();
      "late_crossing": run_late_crossing();
      "bank_hold": run_bank_hold();
      "drain_order": run_drain_order();
      default: fail_fatal($sformatf("unknown test %s", name));
    endcase
    if (name != "core_reset" && name != "cfg_reset" && name != "registers" && name != "late_crossing"
        && name != "bank_hold" && name != "drain_order" && name != "reset_timing") begin
      play(0, case_pass_count - 1);
    end
    if (name == "workload") begin
      run_workload();
    end
    if (name == "breach") begin
      run_breach();
      run_reset_pulses();
    end
  endtask

  initial begin
    string names [$];
    int start;
    longint first_cycle;

    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    ld_valid = 1'b0;
    ld_tag = '0;
    ld_data = '0;
    dr_ready = 1'b0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    clear_test_state();

    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) begin
        void'($urandom(seed));
      end
    end
    void'($value$plusargs("cases=%s", case_root));
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", run_name)) begin
      fail_fatal("no +test=NAME given");
    end

    // +test=A,B runs A and then B, with both resets between them
    start = 0;
    for (int i = 0; i <= run_name.len(); i++) begin
      if (i == run_name.len() || run_name[i] == ",") begin
        names.push_back(run_name.substr(start, i - 1));
        start = i + 1;
      end
    end
    foreach (names[i]) begin
      if (case_of(names[i]) == "") begin
        fail_fatal($sformatf("unknown test '%s' in run %s", names[i], run_name));
      end
    end
    $display("run %s, core_clk period %0.3f ns, cfg_clk period 8 ns", run_name, period_ns);

    foreach (names[i]) begin
      test_name = names[i];
      test_begin_time = $realtime;
      first_cycle = cycle;
      $display("test %s", test_name);
      clear_test_state();
      load_case(case_of(test_name));
      if (i == 0) begin
        reset_all();
      end else begin
        reset_between_tests();
      end
      run_test(test_name);

      core_cycles(40);
      if (load_queue.size() > 0 || load_presented_valid) begin
        fail($sformatf("load beats left over at the end of test %s", test_name));
      end
      if (drain_expect.size() > 0) begin
        fail($sformatf("a drain ordered by test %s did not finish", test_name));
      end
      if (rate_violations > 1) begin
        fail($sformatf("ld_ready fell %0d times in all in test %s while beats alternated over the four tiles", rate_violations, test_name));
      end
      $display("test %s: %0d load beats taken, %0d drains checked, %0d cycles", test_name, beats_accepted, drains_completed,
               cycle - first_cycle);
    end
    finish_run();
  end

endmodule
