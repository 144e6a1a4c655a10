module ssa_lane_match
  import ssa_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic [TILES*COLUMNS-1:0]            column_valid,
  input  logic [2*TILES*COLUMNS-1:0]          column_slot,
  input  logic [4*TILES*COLUMNS-1:0]          column_lane,
  input  logic [TILES-1:0]                    step_valid,
  output logic                                lane_conflict,
  output logic                                slot_conflict,
  output logic                                match_valid,
  output logic [1:0]                          match_slot,
  output logic [TILES*COLUMNS-1:0]            match_select
);

  logic [TILES*COLUMNS-1:0] hit;
  logic [TILES*COLUMNS-1:0] chosen;
  logic [TILES-1:0]         tile_hit;
  logic [TILES-1:0]         tile_conflict;
  logic [1:0]               tile_slot [TILES];
  logic [1:0]               lane_slot;
  logic [TILES-1:0]         keep;

  // columns on this lane
  always_comb begin
    for (int column = 0; column < TILES * COLUMNS; column++) begin
      hit[column] = column_valid[column] & step_valid[column / COLUMNS] & (column_lane[4*column +: 4] == 4'(LANE));
    end
  end

  // lowest column of each tile
  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      tile_hit[tile] = 1'b0;
      tile_conflict[tile] = 1'b0;
      for (int column = 0; column < COLUMNS; column++) begin
        chosen[COLUMNS*tile+column] = hit[COLUMNS*tile+column] & ~tile_hit[tile];
        tile_conflict[tile] = tile_conflict[tile] | (hit[COLUMNS*tile+column] & tile_hit[tile]);
        tile_hit[tile] = tile_hit[tile] | hit[COLUMNS*tile+column];
      end
    end
  end

  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      tile_slot[tile] = '0;
      for (int column = 0; column < COLUMNS; column++) begin
        tile_slot[tile] = tile_slot[tile] | ({2{chosen[COLUMNS*tile+column]}} & column_slot[2*(COLUMNS*tile+column) +: 2]);
      end
    end
  end

  // lowest tile sets the slot
  always_comb begin
    lane_slot = tile_slot[TILES-1];
    for (int tile = TILES - 2; tile >= 0; tile--) begin
      if (tile_hit[tile]) begin
        lane_slot = tile_slot[tile];
      end
    end
  end

  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      keep[tile] = tile_hit[tile] & (tile_slot[tile] == lane_slot);
    end
  end

  assign lane_conflict = |tile_conflict;
  assign slot_conflict = |(tile_hit & ~keep);

  always_ff @(posedge clk) begin
    if (rst) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= |tile_hit;
    end
  end

  always_ff @(posedge clk) begin
    match_slot <= lane_slot;
    for (int column = 0; column < TILES * COLUMNS; column++) begin
      match_select[column] <= chosen[column] & keep[column / COLUMNS];
    end
  end

endmodule
