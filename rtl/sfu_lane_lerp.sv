// Linear interpolation between two 16-bit map points with an 8-bit fraction.
module sfu_lane_lerp (
  input  logic [15:0] low,
  input  logic [15:0] high,
  input  logic [7:0]  fraction,
  output logic [15:0] result
);

  logic [8:0] complement;

  // Both points are weighted directly, so no subtraction sits ahead of the
  // products: low * (256 - f) + high * f equals low * 256 + (high - low) * f.
  assign complement = 9'd256 - {1'b0, fraction};
  assign result = 16'(($signed(low) * $signed({1'b0, complement}) + $signed(high) * $signed({1'b0, fraction}) + 27'sd128) >>> 8);

endmodule
