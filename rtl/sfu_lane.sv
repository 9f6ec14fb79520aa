// Fusion lane: corrects and fuses one slot a cycle and presents it at the north edge.
module sfu_lane #(
  parameter int LANES = 2,
  parameter int LANE  = 0
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         slot_valid,
  input  logic [$clog2(16/LANES)-1:0]  slot_index,
  input  logic                         slot_token,
  input  logic                         history_clear,
  input  logic [16*52-1:0]             slot_words,
  input  logic [(16/LANES)*28-1:0]     shadow_grating,
  input  logic [(16/LANES)*27-1:0]     shadow_mirror,
  input  logic [(16/LANES)/2*18-1:0]   shadow_alpha,
  input  logic [(16/LANES)/2*18-1:0]   shadow_gain,
  output logic [8:0]                   grating_addr,
  output logic                         grating_read,
  input  logic [63:0]                  grating_data,
  output logic [8:0]                   mirror_addr,
  output logic                         mirror_read,
  input  logic [31:0]                  mirror_data,
  output logic                         out_valid,
  output logic [3:0]                   out_slot,
  output logic [39:0]                  out_pos,
  output logic [16/LANES-1:0]          handover,
  output logic                         out_clip,
  output logic                         out_token,
  output logic                         token_done,
  output logic                         busy
);

  localparam int SLOTS = 16 / LANES;
  localparam int INDEX_WIDTH = $clog2(SLOTS);

  // Stages in order: E 0, D1 1, D2 2, X 3, A 4, M1 5, M2 6, B0 7, B1 8,
  // B2 9, C1 10, C2 11, R1 12, R2 and F1 13, F2 14, F3 15, F4 16, F5 17,
  // H1 18, H2 19, H3 20, O 21. Control register k holds the slot that
  // leaves stage k, and the output registers close stage O.
  localparam int LAST = 20;
  localparam int FLAGS_LAST = 17;

  // STAGE CONTROL
  logic [LAST+1:0]        stage_clk;
  logic [LAST+1:0]        stage_enable;
  logic [LAST:0]          valid_q;
  logic [LAST:0]          token_q;
  logic [INDEX_WIDTH-1:0] index_q [LAST+1];
  logic [FLAGS_LAST:0]    pair_change_q;
  logic [FLAGS_LAST:0]    reseed_q;
  logic [FLAGS_LAST:0]    history_q;

  // SHADOW FIELDS
  logic [SLOTS*4-1:0]  shadow_cross;
  logic [SLOTS*4-1:0]  shadow_ramp_log;
  logic [SLOTS*19-1:0] shadow_mirror_address;

  // DATA BETWEEN STAGE GROUPS
  logic             even_pair_change;
  logic             even_reseed;
  logic             slot_history;
  logic [SLOTS-1:0] slot_select;
  logic [41:0]      delayed_position;
  logic [39:0]      delayed_cross;
  logic [41:0]      address_position;
  logic             grating_enable;
  logic             mirror_enable;
  logic [7:0]       fraction_u;
  logic [7:0]       fraction_v;
  logic [7:0]       fraction_m;
  logic [42:0]      corrected;
  logic [42:0]      magnitude;
  logic [43:0]      fused;
  logic [43:0]      unfiltered;
  logic [41:17]     state_upper;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_shadow
    assign shadow_cross[4*slot +: 4] = shadow_mirror[27*slot+4 +: 4];
    assign shadow_ramp_log[4*slot +: 4] = shadow_mirror[27*slot +: 4];
    assign shadow_mirror_address[19*slot +: 19] = shadow_mirror[27*slot+8 +: 19];
  end

  // STAGE CLOCKS
  assign stage_enable = {valid_q, slot_valid};

  for (genvar stage = 0; stage <= LAST + 1; stage++) begin : g_stage
    sfu_clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_enable[stage]),
      .test_enable(scan_en),
      .gated_clk  (stage_clk[stage])
    );
  end

  // VALID AND TOKEN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      token_q <= '0;
      token_done <= 1'b0;
    end else begin
      valid_q <= {valid_q[LAST-1:0], slot_valid};
      token_q <= {token_q[LAST-1:0], slot_token};
      token_done <= token_q[LAST];
    end
  end

  assign busy = (|valid_q) || (|token_q) || out_valid || token_done;
  assign out_token = token_q[LAST];

  // SLOT INDEX AND PAIR FLAGS
  // The odd slot of a pair takes the even slot's flags from register 0,
  // so register 0 holds its value while an odd slot passes E.
  always_ff @(posedge clk) begin
    index_q[0] <= slot_index;
    pair_change_q[0] <= slot_index[0] ? pair_change_q[0] : even_pair_change;
    reseed_q[0] <= slot_index[0] ? reseed_q[0] : even_reseed;
    history_q[0] <= slot_history;
    for (int stage = 1; stage <= LAST; stage++) begin
      index_q[stage] <= index_q[stage-1];
    end
    pair_change_q[FLAGS_LAST:1] <= pair_change_q[FLAGS_LAST-1:0];
    reseed_q[FLAGS_LAST:1] <= reseed_q[FLAGS_LAST-1:0];
    history_q[FLAGS_LAST:1] <= history_q[FLAGS_LAST-1:0];
  end

  // E, D1, D2
  sfu_lane_delay #(
    .LANES(LANES),
    .LANE (LANE)
  ) u_delay (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .slot_valid    (slot_valid),
    .slot_index    (slot_index),
    .slot_token    (slot_token),
    .history_clear (history_clear),
    .slot_words    (slot_words),
    .shadow_cross  (shadow_cross),
    .e_clk         (stage_clk[0]),
    .d1_clk        (stage_clk[1]),
    .d2_clk        (stage_clk[2]),
    .pair_change   (even_pair_change),
    .reseed        (even_reseed),
    .history_set   (slot_history),
    .slot_select   (slot_select),
    .position      (delayed_position),
    .cross_position(delayed_cross)
  );

  // D1 TO X: map addresses
  sfu_lane_address #(
    .LANES(LANES)
  ) u_address (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .load           (slot_token),
    .e_clk          (stage_clk[0]),
    .d1_clk         (stage_clk[1]),
    .d2_clk         (stage_clk[2]),
    .x_clk          (stage_clk[3]),
    .e_select       (slot_select),
    .shadow_grating (shadow_grating),
    .shadow_mirror  (shadow_mirror_address),
    .cross_position (delayed_cross),
    .position       (delayed_position),
    .grating_address(grating_addr),
    .mirror_address (mirror_addr),
    .grating_enable (grating_enable),
    .mirror_enable  (mirror_enable),
    .position_out   (address_position),
    .fraction_u     (fraction_u),
    .fraction_v     (fraction_v),
    .fraction_m     (fraction_m)
  );

  // A: map reads
  assign grating_read = valid_q[3];
  assign mirror_read = valid_q[3];

  // A TO C2
  sfu_lane_interp u_interp (
    .a_clk         (stage_clk[4]),
    .m1_clk        (stage_clk[5]),
    .m2_clk        (stage_clk[6]),
    .b0_clk        (stage_clk[7]),
    .b1_clk        (stage_clk[8]),
    .b2_clk        (stage_clk[9]),
    .c1_clk        (stage_clk[10]),
    .c2_clk        (stage_clk[11]),
    .grating_enable(grating_enable),
    .mirror_enable (mirror_enable),
    .position      (address_position),
    .fraction_u    (fraction_u),
    .fraction_v    (fraction_v),
    .fraction_m    (fraction_m),
    .grating_data  (grating_data),
    .mirror_data   (mirror_data),
    .corrected     (corrected),
    .magnitude     (magnitude)
  );

  // R1 TO F5
  sfu_lane_filter #(
    .LANES(LANES)
  ) u_filter (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .alpha_load  (token_q[12]),
    .gain_load   (token_q[14]),
    .c1_clk      (stage_clk[10]),
    .c2_clk      (stage_clk[11]),
    .r1_clk      (stage_clk[12]),
    .f1_clk      (stage_clk[13]),
    .f2_clk      (stage_clk[14]),
    .f3_clk      (stage_clk[15]),
    .f4_clk      (stage_clk[16]),
    .f5_clk      (stage_clk[17]),
    .c1_pair     (index_q[9][INDEX_WIDTH-1:1]),
    .c2_valid    (valid_q[10]),
    .c2_odd      (index_q[10][0]),
    .c2_reseed   (reseed_q[10]),
    .r1_odd      (index_q[11][0]),
    .f1_pair     (index_q[12][INDEX_WIDTH-1:1]),
    .f3_index    (index_q[14]),
    .f4_valid    (valid_q[15]),
    .f4_odd_slot (index_q[15][0]),
    .f4_reseed   (reseed_q[15]),
    .f5_index    (index_q[16]),
    .ratio_valid (valid_q[17]),
    .ratio_reseed(reseed_q[17]),
    .shadow_alpha(shadow_alpha),
    .shadow_gain (shadow_gain),
    .corrected   (corrected),
    .magnitude   (magnitude),
    .fused       (fused),
    .unfiltered  (unfiltered),
    .state_upper (state_upper)
  );

  // F5 TO O
  sfu_lane_handover #(
    .LANES(LANES),
    .LANE (LANE)
  ) u_handover (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .load           (token_q[15]),
    .history_clear  (history_clear),
    .f3_clk         (stage_clk[15]),
    .f4_clk         (stage_clk[16]),
    .f5_clk         (stage_clk[17]),
    .h1_clk         (stage_clk[18]),
    .h2_clk         (stage_clk[19]),
    .h3_clk         (stage_clk[20]),
    .o_clk          (stage_clk[21]),
    .f3_index       (index_q[14]),
    .f4_index       (index_q[15]),
    .f5_index       (index_q[16]),
    .h1_valid       (valid_q[17]),
    .h1_pair_change (pair_change_q[17]),
    .h1_history     (history_q[17]),
    .h3_index       (index_q[19]),
    .o_valid        (valid_q[20]),
    .o_index        (index_q[20]),
    .shadow_ramp_log(shadow_ramp_log),
    .fused          (fused),
    .unfiltered     (unfiltered),
    .state_upper    (state_upper),
    .out_valid      (out_valid),
    .out_slot       (out_slot),
    .out_pos        (out_pos),
    .handover       (handover),
    .out_clip       (out_clip)
  );

endmodule
