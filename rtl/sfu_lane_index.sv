// Grid index and fraction of one map coordinate, clamped at the grid edge.
module sfu_lane_index (
  input  logic [41:0] coordinate,
  input  logic [4:0]  shift,
  input  logic [3:0]  size_log,
  output logic [8:0]  index,
  output logic [7:0]  fraction
);

  logic [3:0]         grid_log;
  logic [5:0]         top_bit;
  logic [8:0]         last;
  logic [8:0]         mask;
  logic [8:0]         middle;
  logic signed [41:0] shifted;
  logic [33:0]        coarse;
  logic [32:0]        same_sign;
  logic [33:0]        uniform_from;
  logic               in_grid;
  logic               below;
  logic               above;

  // GRID SIZE
  assign grid_log = (size_log > 4'd9) ? 4'd9 : size_log;
  assign top_bit = (grid_log == 4'd0) ? 6'd0 : 6'(grid_log - 4'd1);
  assign last = (9'd1 << grid_log) - 9'd1;
  assign mask = last;
  assign middle = (grid_log == 4'd0) ? 9'd0 : (9'd1 << top_bit);

  // COARSE INDEX
  assign shifted = $signed(coordinate) >>> shift;
  assign coarse = shifted[41:8];

  // RANGE CHECK
  // The biased index lies inside the grid exactly when the coarse index fits
  // in grid_log bits as a signed number, so no adder sits ahead of the
  // clamp. A grid of one point takes only a coarse index of zero.
  assign same_sign = coarse[32:0] ~^ {33{coarse[33]}};
  assign uniform_from[33] = 1'b1;

  for (genvar bit_index = 0; bit_index < 33; bit_index++) begin : g_uniform
    assign uniform_from[bit_index] = uniform_from[bit_index+1] && same_sign[bit_index];
  end

  assign in_grid = uniform_from[top_bit] && ((grid_log != 4'd0) || !coarse[33]);
  assign below = !in_grid && coarse[33];
  assign above = !in_grid && !coarse[33];

  // CLAMP
  // Adding half the grid to an index that fits only flips its top bit.
  assign index = below ? 9'd0 : (above ? last : ((coarse[8:0] & mask) ^ middle));
  assign fraction = below ? 8'd0 : (above ? 8'hff : shifted[7:0]);

endmodule
