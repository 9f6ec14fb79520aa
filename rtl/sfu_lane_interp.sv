// Map read alignment, bilinear and mirror interpolation and the corrected position (stages A to C2).
module sfu_lane_interp (
  input  logic        a_clk,
  input  logic        m1_clk,
  input  logic        m2_clk,
  input  logic        b0_clk,
  input  logic        b1_clk,
  input  logic        b2_clk,
  input  logic        c1_clk,
  input  logic        c2_clk,
  input  logic        grating_enable,
  input  logic        mirror_enable,
  input  logic [41:0] position,
  input  logic [7:0]  fraction_u,
  input  logic [7:0]  fraction_v,
  input  logic [7:0]  fraction_m,
  input  logic [63:0] grating_data,
  input  logic [31:0] mirror_data,
  output logic [42:0] corrected,
  output logic [42:0] magnitude
);

  // ENABLES
  logic [5:0] grating_enable_q;
  logic [5:0] mirror_enable_q;

  // STAGES A TO M2
  logic [41:0] a_position;
  logic [7:0]  a_fraction_u;
  logic [7:0]  a_fraction_v;
  logic [7:0]  a_fraction_m;
  logic [41:0] m1_position;
  logic [7:0]  m1_fraction_u;
  logic [7:0]  m1_fraction_v;
  logic [7:0]  m1_fraction_m;
  logic [41:0] m2_position;
  logic [7:0]  m2_fraction_u;
  logic [7:0]  m2_fraction_v;
  logic [7:0]  m2_fraction_m;

  // STAGE B0
  logic [63:0] b0_grating_word;
  logic [31:0] b0_mirror_word;
  logic [41:0] b0_position;
  logic [7:0]  b0_fraction_u;
  logic [7:0]  b0_fraction_v;
  logic [7:0]  b0_fraction_m;

  // STAGE B1
  logic [15:0] low_row;
  logic [15:0] high_row;
  logic [15:0] mirror_point;
  logic [15:0] b1_low_row;
  logic [15:0] b1_high_row;
  logic [15:0] b1_mirror;
  logic [7:0]  b1_fraction_v;
  logic [41:0] b1_position;

  // STAGE B2
  logic [15:0] grating_point;
  logic [15:0] b2_grating;
  logic [15:0] b2_mirror;
  logic [41:0] b2_position;

  // STAGE C1
  logic [42:0] grating_term;
  logic [42:0] mirror_term;
  logic [42:0] c1_corrected;

  // CORRECTION ENABLES
  // They travel with the slot from X and gate the terms in C1.
  always_ff @(posedge a_clk) begin
    grating_enable_q[0] <= grating_enable;
    mirror_enable_q[0] <= mirror_enable;
  end

  always_ff @(posedge m1_clk) begin
    grating_enable_q[1] <= grating_enable_q[0];
    mirror_enable_q[1] <= mirror_enable_q[0];
  end

  always_ff @(posedge m2_clk) begin
    grating_enable_q[2] <= grating_enable_q[1];
    mirror_enable_q[2] <= mirror_enable_q[1];
  end

  always_ff @(posedge b0_clk) begin
    grating_enable_q[3] <= grating_enable_q[2];
    mirror_enable_q[3] <= mirror_enable_q[2];
  end

  always_ff @(posedge b1_clk) begin
    grating_enable_q[4] <= grating_enable_q[3];
    mirror_enable_q[4] <= mirror_enable_q[3];
  end

  always_ff @(posedge b2_clk) begin
    grating_enable_q[5] <= grating_enable_q[4];
    mirror_enable_q[5] <= mirror_enable_q[4];
  end

  // MAP READ ALIGNMENT
  // The wrappers register the address at the end of A and the read data at
  // the end of M2, so the coordinates wait three stages for the map words.
  always_ff @(posedge a_clk) begin
    a_position <= position;
    a_fraction_u <= fraction_u;
    a_fraction_v <= fraction_v;
    a_fraction_m <= fraction_m;
  end

  always_ff @(posedge m1_clk) begin
    m1_position <= a_position;
    m1_fraction_u <= a_fraction_u;
    m1_fraction_v <= a_fraction_v;
    m1_fraction_m <= a_fraction_m;
  end

  always_ff @(posedge m2_clk) begin
    m2_position <= m1_position;
    m2_fraction_u <= m1_fraction_u;
    m2_fraction_v <= m1_fraction_v;
    m2_fraction_m <= m1_fraction_m;
  end

  // B0 REGISTER
  // The map words cross from the macros' pins to the lane in a cycle of
  // their own, so the wire does not eat into the first interpolation.
  always_ff @(posedge b0_clk) begin
    b0_grating_word <= grating_data;
    b0_mirror_word <= mirror_data;
    b0_position <= m2_position;
    b0_fraction_u <= m2_fraction_u;
    b0_fraction_v <= m2_fraction_v;
    b0_fraction_m <= m2_fraction_m;
  end

  // B1 REGISTER
  sfu_lane_lerp u_low_row (
    .low     (b0_grating_word[15:0]),
    .high    (b0_grating_word[31:16]),
    .fraction(b0_fraction_u),
    .result  (low_row)
  );

  sfu_lane_lerp u_high_row (
    .low     (b0_grating_word[47:32]),
    .high    (b0_grating_word[63:48]),
    .fraction(b0_fraction_u),
    .result  (high_row)
  );

  sfu_lane_lerp u_mirror (
    .low     (b0_mirror_word[15:0]),
    .high    (b0_mirror_word[31:16]),
    .fraction(b0_fraction_m),
    .result  (mirror_point)
  );

  always_ff @(posedge b1_clk) begin
    b1_low_row <= low_row;
    b1_high_row <= high_row;
    b1_mirror <= mirror_point;
    b1_fraction_v <= b0_fraction_v;
    b1_position <= b0_position;
  end

  // B2 REGISTER
  sfu_lane_lerp u_grating (
    .low     (b1_low_row),
    .high    (b1_high_row),
    .fraction(b1_fraction_v),
    .result  (grating_point)
  );

  always_ff @(posedge b2_clk) begin
    b2_grating <= grating_point;
    b2_mirror <= b1_mirror;
    b2_position <= b1_position;
  end

  // C1 REGISTER
  assign grating_term = grating_enable_q[5] ? {{27{b2_grating[15]}}, b2_grating} : 43'd0;
  assign mirror_term = mirror_enable_q[5] ? {{27{b2_mirror[15]}}, b2_mirror} : 43'd0;

  always_ff @(posedge c1_clk) begin
    c1_corrected <= {b2_position[41], b2_position} + grating_term + mirror_term;
  end

  // C2 REGISTER
  always_ff @(posedge c2_clk) begin
    corrected <= c1_corrected;
    magnitude <= c1_corrected[42] ? (43'd0 - c1_corrected) : c1_corrected;
  end

endmodule
