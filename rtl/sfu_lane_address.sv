// Map indices and word addresses of a lane's slot (cross side in D2, delayed side in X).
module sfu_lane_address #(
  parameter int LANES = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     load,
  input  logic                     e_clk,
  input  logic                     d1_clk,
  input  logic                     d2_clk,
  input  logic                     x_clk,
  input  logic [16/LANES-1:0]      e_select,
  input  logic [(16/LANES)*28-1:0] shadow_grating,
  input  logic [(16/LANES)*19-1:0] shadow_mirror,
  input  logic [39:0]              cross_position,
  input  logic [41:0]              position,
  output logic [8:0]               grating_address,
  output logic [8:0]               mirror_address,
  output logic                     grating_enable,
  output logic                     mirror_enable,
  output logic [41:0]              position_out,
  output logic [7:0]               fraction_u,
  output logic [7:0]               fraction_v,
  output logic [7:0]               fraction_m
);

  localparam int SLOTS = 16 / LANES;

  // ACTIVE SETTINGS
  logic                config_clk;
  logic [SLOTS*28-1:0] grating_active;
  logic [SLOTS*19-1:0] mirror_active;

  // STAGE D1
  logic [SLOTS-1:0] d1_select;
  logic [27:0]      grating_fields;
  logic [18:0]      mirror_fields;
  logic [27:0]      d1_grating;
  logic [18:0]      d1_mirror;

  // STAGE D2
  logic [3:0] row_shift;
  logic [8:0] index_v;
  logic [8:0] index_m;
  logic [7:0] next_fraction_v;
  logic [7:0] next_fraction_m;

  logic [8:0] d2_grating_row;
  logic [8:0] d2_mirror_address;
  logic [7:0] d2_fraction_v;
  logic [7:0] d2_fraction_m;
  logic [3:0] d2_u_log;
  logic [4:0] d2_u_shift;
  logic       d2_grating_enable;
  logic       d2_mirror_enable;

  // STAGE X
  logic [8:0] index_u;
  logic [7:0] next_fraction_u;

  // ADDRESS SETTINGS
  // They are read in D1 for the slot entering D2, so the copy loads as the
  // token leaves E.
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

  // D1 SLOT SELECT
  always_ff @(posedge e_clk) begin
    d1_select <= e_select;
  end

  // SLOT FIELDS
  always_comb begin
    grating_fields = '0;
    mirror_fields = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      grating_fields |= {28{d1_select[slot]}} & grating_active[28*slot +: 28];
      mirror_fields |= {19{d1_select[slot]}} & mirror_active[19*slot +: 19];
    end
  end

  // D1 REGISTER
  always_ff @(posedge d1_clk) begin
    d1_grating <= grating_fields;
    d1_mirror <= mirror_fields;
  end

  // CROSS COORDINATE
  sfu_lane_index u_index_v (
    .coordinate({{2{cross_position[39]}}, cross_position}),
    .shift     (d1_grating[4:0]),
    .size_log  (d1_grating[13:10]),
    .index     (index_v),
    .fraction  (next_fraction_v)
  );

  sfu_lane_index u_index_m (
    .coordinate({{2{cross_position[39]}}, cross_position}),
    .shift     (d1_mirror[4:0]),
    .size_log  (d1_mirror[8:5]),
    .index     (index_m),
    .fraction  (next_fraction_m)
  );

  assign row_shift = (d1_grating[17:14] > 4'd9) ? 4'd9 : d1_grating[17:14];

  // D2 REGISTER
  always_ff @(posedge d2_clk) begin
    d2_grating_row <= d1_grating[26:18] | (index_v << row_shift);
    d2_mirror_address <= d1_mirror[17:9] | index_m;
    d2_fraction_v <= next_fraction_v;
    d2_fraction_m <= next_fraction_m;
    d2_u_log <= d1_grating[17:14];
    d2_u_shift <= d1_grating[9:5];
    d2_grating_enable <= d1_grating[27];
    d2_mirror_enable <= d1_mirror[18];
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
    grating_enable <= d2_grating_enable;
    mirror_enable <= d2_mirror_enable;
    position_out <= position;
    fraction_u <= next_fraction_u;
    fraction_v <= d2_fraction_v;
    fraction_m <= d2_fraction_m;
  end

endmodule
