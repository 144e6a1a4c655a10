package ssa_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_COMMAND = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_ERROR = 12'h00C;
  localparam logic [11:0] ADDRESS_COUNT = 12'h010;
  localparam logic [11:0] ADDRESS_PASS_CYCLES = 12'h014;
  localparam logic [11:0] ADDRESS_ZERO_POINT = 12'h020;
  localparam logic [11:0] ADDRESS_ACT_MODE = 12'h024;
  localparam logic [11:0] ADDRESS_SCRATCH = 12'h03C;

  localparam logic [31:0] COMMAND_START = 32'h1;
  localparam logic [31:0] COMMAND_DRAIN = 32'h2;

  localparam int STATUS_RUNNING = 0;
  localparam int STATUS_START_PENDING = 1;
  localparam int STATUS_DRAIN = 2;
  localparam int STATUS_SWEEP = 3;
  localparam int STATUS_ERROR = 4;

  localparam logic [31:0] ERROR_LANE = 32'h1;
  localparam logic [31:0] ERROR_SLOT = 32'h2;
  localparam logic [31:0] ERROR_OVERRUN = 32'h4;

  // load beat kinds
  localparam int KIND_ACTIVATION = 0;
  localparam int KIND_WEIGHT = 1;
  localparam int KIND_MAP = 2;
  localparam int KIND_SEGMENT = 3;

  // target of a beat within its tile
  localparam int TARGET_BANK = 2;

  // ID fields of the base revision at the planned size
  localparam logic [15:0] ID_CODE = 16'h5353;
  localparam int REVISION = 1;
  localparam int ROWS = 8;

  localparam int TILES = 4;
  localparam int BLOCKS_PER_BUFFER = 32;
  localparam int DRAIN_BEATS = 512;
  localparam int STEP_CYCLES = 32;
  // pipeline and the cycles that begin a pass and report its end
  localparam int PASS_TAIL_CYCLES = 25;
  localparam int SWEEP_CYCLES = 132;

  // case sizes
  localparam int BEATS_MAX = 8192;
  localparam int PASSES_MAX = 16;
  localparam int DRAINS_MAX = 8;

  typedef struct {
    logic [11:0] tag;
    logic [127:0] data;
    int pass;
    bit may_block;
    bit preloaded;
  } beat_t;

  function automatic int beat_kind(logic [11:0] tag);
    return int'(tag[11:10]);
  endfunction

  function automatic int beat_tile(logic [11:0] tag);
    return int'(tag[9:8]);
  endfunction

  function automatic bit beat_commit(logic [11:0] tag);
    return tag[0];
  endfunction

  // 0 or 1 for the buffers, TARGET_BANK for the activation bank
  function automatic int beat_target(logic [11:0] tag);
    case (beat_kind(tag))
      KIND_WEIGHT: return int'(tag[7]);
      KIND_MAP: return int'(tag[4]);
      KIND_SEGMENT: return int'(tag[1]);
      default: return TARGET_BANK;
    endcase
  endfunction

  // cycles that a beat holds its tile's memory write port
  function automatic int write_cycles(logic [11:0] tag);
    case (beat_kind(tag))
      KIND_ACTIVATION: return 2;
      KIND_SEGMENT: return 1;
      default: return 4;
    endcase
  endfunction

  function automatic logic [11:0] flip_buffer(logic [11:0] tag);
    logic [11:0] result;
    result = tag;
    case (beat_kind(tag))
      KIND_WEIGHT: result[7] = ~tag[7];
      KIND_MAP: result[4] = ~tag[4];
      KIND_SEGMENT: result[1] = ~tag[1];
      default: result = tag;
    endcase
    return result;
  endfunction

  // STATUS bit of a committed target
  function automatic int commit_bit(int tile, int target);
    if (target == TARGET_BANK) begin
      return 8 + tile;
    end
    return 12 + 2 * tile + target;
  endfunction

  function automatic string target_name(int tile, int target);
    if (target == TARGET_BANK) begin
      return $sformatf("tile %0d activation bank", tile);
    end
    return $sformatf("tile %0d buffer %s", tile, target == 0 ? "A" : "B");
  endfunction

endpackage
