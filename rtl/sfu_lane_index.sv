// Grid index and fraction of one map coordinate, clamped at the grid edge.
module sfu_lane_index (
  input  logic [41:0] coordinate,
  input  logic [4:0]  shift,
  input  logic [3:0]  size_log,
  output logic [8:0]  index,
  output logic [7:0]  fraction
);

  logic [3:0]         grid_log;
  logic [8:0]         half;
  logic [8:0]         last;
  logic signed [41:0] shifted;
  logic [34:0]        biased;
  logic [33:0]        excess;
  logic               below;
  logic               above;

  // GRID SIZE
  assign grid_log = (size_log > 4'd9) ? 4'd9 : size_log;
  assign half = (grid_log == 4'd0) ? 9'd0 : (9'd1 << (grid_log - 4'd1));
  assign last = (9'd1 << grid_log) - 9'd1;

  // COARSE INDEX
  assign shifted = $signed(coordinate) >>> shift;
  assign biased = {shifted[41], shifted[41:8]} + {26'd0, half};

  // CLAMP
  assign excess = biased[33:0] >> grid_log;
  assign below = biased[34];
  assign above = !below && (excess != 34'd0);

  assign index = below ? 9'd0 : (above ? last : biased[8:0]);
  assign fraction = below ? 8'd0 : (above ? 8'hff : shifted[7:0]);

endmodule
