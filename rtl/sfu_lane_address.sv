// Map indices and word addresses of a lane's slot (cross side in D2, delayed side in X).
module sfu_lane_address #(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        load,
  input  logic                        d2_clk,
  input  logic                        x_clk,
  input  logic [$clog2(16/LANES)-1:0] d2_index,
  input  logic [(16/LANES)*27-1:0]    shadow_grating,
  input  logic [(16/LANES)*18-1:0]    shadow_mirror,
  input  logic [39:0]                 cross_position,
  input  logic [41:0]                 position,
  output logic [8:0]                  grating_address,
  output logic [8:0]                  mirror_address,
  output logic [41:0]                 position_out,
  output logic [7:0]                  fraction_u,
  output logic [7:0]                  fraction_v,
  output logic [7:0]                  fraction_m
);

  localparam int SLOTS = 16 / LANES;

  // ACTIVE SETTINGS
  logic                config_clk;
  logic [SLOTS*27-1:0] grating_active;
  logic [SLOTS*18-1:0] mirror_active;

  // STAGE D2
  logic [26:0] grating_fields;
  logic [17:0] mirror_fields;
  logic [8:0]  grating_base;
  logic [3:0]  grating_v_log;
  logic [4:0]  grating_v_shift;
  logic [8:0]  mirror_base;
  logic [3:0]  mirror_log;
  logic [4:0]  mirror_shift;
  logic [3:0]  row_shift;
  logic [8:0]  index_v;
  logic [8:0]  index_m;
  logic [7:0]  next_fraction_v;
  logic [7:0]  next_fraction_m;
  logic [8:0]  row_offset;

  logic [8:0]  d2_grating_row;
  logic [8:0]  d2_mirror_address;
  logic [7:0]  d2_fraction_v;
  logic [7:0]  d2_fraction_m;
  logic [3:0]  d2_u_log;
  logic [4:0]  d2_u_shift;

  // STAGE X
  logic [8:0]  index_u;
  logic [7:0]  next_fraction_u;

  // ADDRESS SETTINGS
  // They are read in D2 for the slot entering X, so the copy loads as the
  // token enters D2.
  sfu_clock_gate u_config_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      grating_active <= '0;
      mirror_active <= '0;
    end else begin
      grating_active <= shadow_grating;
      mirror_active <= shadow_mirror;
    end
  end

  // SLOT FIELDS
  assign grating_fields = grating_active[27*d2_index +: 27];
  assign mirror_fields = mirror_active[18*d2_index +: 18];

  assign grating_base = grating_fields[26:18];
  assign grating_v_log = grating_fields[13:10];
  assign grating_v_shift = grating_fields[4:0];
  assign mirror_base = mirror_fields[17:9];
  assign mirror_log = mirror_fields[8:5];
  assign mirror_shift = mirror_fields[4:0];

  // CROSS COORDINATE
  sfu_lane_index u_index_v (
    .coordinate({{2{cross_position[39]}}, cross_position}),
    .shift     (grating_v_shift),
    .size_log  (grating_v_log),
    .index     (index_v),
    .fraction  (next_fraction_v)
  );

  sfu_lane_index u_index_m (
    .coordinate({{2{cross_position[39]}}, cross_position}),
    .shift     (mirror_shift),
    .size_log  (mirror_log),
    .index     (index_m),
    .fraction  (next_fraction_m)
  );

  assign row_shift = (grating_fields[17:14] > 4'd9) ? 4'd9 : grating_fields[17:14];
  assign row_offset = index_v << row_shift;

  // D2 REGISTER
  always_ff @(posedge d2_clk) begin
    d2_grating_row <= grating_base | row_offset;
    d2_mirror_address <= mirror_base | index_m;
    d2_fraction_v <= next_fraction_v;
    d2_fraction_m <= next_fraction_m;
    d2_u_log <= grating_fields[17:14];
    d2_u_shift <= grating_fields[9:5];
  end

  // DELAYED COORDINATE
  sfu_lane_index u_index_u (
    .coordinate(position),
    .shift     (d2_u_shift),
    .size_log  (d2_u_log),
    .index     (index_u),
    .fraction  (next_fraction_u)
  );

  // X REGISTER
  always_ff @(posedge x_clk) begin
    grating_address <= d2_grating_row | index_u;
    mirror_address <= d2_mirror_address;
    position_out <= position;
    fraction_u <= next_fraction_u;
    fraction_v <= d2_fraction_v;
    fraction_m <= d2_fraction_m;
  end

endmodule
