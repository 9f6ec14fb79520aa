// Handover ramp, output saturation and output registers of a lane (stages F5 to O).
module sfu_lane_handover #(
  parameter int LANES = 2,
  parameter int LANE  = 0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        load,
  input  logic                        history_clear,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        f3_clk,               // two lanes only
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        f4_clk,
  input  logic                        f5_clk,
  input  logic                        h1_clk,
  input  logic                        h2_clk,
  input  logic                        h3_clk,
  input  logic                        o_clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [$clog2(16/LANES)-1:0] f3_index,             // two lanes only
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [$clog2(16/LANES)-1:0] f4_index,
  input  logic [$clog2(16/LANES)-1:0] f5_index,
  input  logic                        h1_valid,
  input  logic                        h1_pair_change,
  input  logic                        h1_history,
  input  logic [$clog2(16/LANES)-1:0] h3_index,
  input  logic                        o_valid,
  input  logic [$clog2(16/LANES)-1:0] o_index,
  input  logic [(16/LANES)*4-1:0]     shadow_ramp_log,
  input  logic [43:0]                 fused,
  input  logic [43:0]                 unfiltered,
  input  logic [41:17]                state_upper,
  output logic                        out_valid,
  output logic [3:0]                  out_slot,
  output logic [39:0]                 out_pos,
  output logic [16/LANES-1:0]         handover,
  output logic                        out_clip      // stage O value leaves the 40-bit range
);

  localparam int SLOTS = 16 / LANES;
  localparam int FIRST = LANE * SLOTS;

  // SLOT STATE
  logic [39:0] last_output [SLOTS];
  logic [44:0] offset_state [SLOTS];
  logic [3:0]  ramp_log_state [SLOTS];
  logic [15:0] weight_state [SLOTS];

  // ACTIVE SETTINGS
  logic               config_clk;
  logic [SLOTS*4-1:0] ramp_log_active;

  // SLOT SELECTS
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLOTS-1:0] f4_select;              // two lanes only
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SLOTS-1:0] f5_select;
  logic             f5_odd;
  logic [SLOTS-1:0] h1_select;
  logic [SLOTS-1:0] o_select;

  // STAGE F4
  logic [39:0] last_selected;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [39:0] f4_last;                     // two lanes only
  /* verilator lint_on UNUSEDSIGNAL */

  // STAGE F5
  logic [44:0] offset_selected;
  logic [3:0]  ramp_log_selected;
  logic [15:0] weight_selected;
  logic [3:0]  ramp_log_config;
  logic [44:0] filter_term;
  logic [44:0] offset_from_last;

  logic [44:0] f5_new_offset;
  logic [44:0] f5_offset;
  logic [3:0]  f5_ramp_log;
  logic [14:0] f5_half;
  logic [15:0] f5_weight;
  logic [15:0] f5_weight_next;
  logic        f5_flag;
  logic [3:0]  f5_start_log;
  logic [14:0] f5_start_half;
  logic [15:0] f5_start_weight;
  logic [15:0] f5_start_weight_next;

  // STAGE H1
  logic        start;
  logic [15:0] weight_next;
  logic [44:0] new_offset;

  logic [43:0] h1_fused;
  logic [44:0] h1_offset;
  logic [15:0] h1_weight;
  logic [3:0]  h1_ramp_log;
  logic [14:0] h1_half;
  logic        h1_flag;

  // STAGE H2
  logic [58:0] fused_scaled;
  logic [38:0] h2_product_low;
  logic [39:0] h2_product_high;
  logic [3:0]  h2_ramp_log;
  logic        h2_flag;

  // STAGE H3
  logic [62:0] ramp_total;
  logic [46:0] h3_sum;
  logic        h3_flag;

  // STAGE O
  logic        sum_fits;
  logic [39:0] saturated;

  // RAMP LENGTH SETTINGS
  // They are read in F5 for the slot entering H1, so the copy loads as the
  // token leaves F4.
  sfu_clock_gate u_config_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      ramp_log_active <= '0;
    end else begin
      ramp_log_active <= shadow_ramp_log;
    end
  end

  // SLOT SELECTS
  always_ff @(posedge f4_clk) begin
    f5_select <= SLOTS'(1) << f4_index;
    f5_odd <= f4_index[0];
  end

  always_ff @(posedge f5_clk) begin
    h1_select <= SLOTS'(1) << f5_index;
  end

  always_ff @(posedge h3_clk) begin
    o_select <= SLOTS'(1) << h3_index;
  end

  // F5 REGISTER
  // The slot's handover state is read a stage ahead of its use, and the
  // weight's next value is formed for both outcomes of H1. The slot's own
  // writes of the last frame (H1 and O) are long done. The new offset is
  // taken from the filter's operands, beside the filter's own sum.
  always_comb begin
    offset_selected = '0;
    ramp_log_selected = '0;
    weight_selected = '0;
    ramp_log_config = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      offset_selected |= {45{f5_select[slot]}} & offset_state[slot];
      ramp_log_selected |= {4{f5_select[slot]}} & ramp_log_state[slot];
      weight_selected |= {16{f5_select[slot]}} & weight_state[slot];
      ramp_log_config |= {4{f5_select[slot]}} & ramp_log_active[4*slot +: 4];
    end
  end

  assign filter_term = f5_odd ? {{21{state_upper[41]}}, state_upper[41:18]} : 45'd0;

  // LAST OUTPUT
  // With frames eight cycles apart the slot's last output is read in F4, two
  // stages ahead of H1, after its write in O of the last frame. With frames
  // four cycles apart that write lands one cycle after F4, so the read moves
  // to H1 and F5 keeps only the negated fused value.
  if (LANES == 2) begin : g_last_in_f4
    always_ff @(posedge f3_clk) begin
      f4_select <= SLOTS'(1) << f3_index;
    end

    always_comb begin
      last_selected = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        last_selected |= {40{f4_select[slot]}} & last_output[slot];
      end
    end

    always_ff @(posedge f4_clk) begin
      f4_last <= last_selected;
    end

    assign offset_from_last = {{5{f4_last[39]}}, f4_last} - {unfiltered[43], unfiltered} - filter_term - {44'd0, f5_odd && state_upper[17]};
    assign new_offset = f5_new_offset;
  end else begin : g_last_in_h1
    assign offset_from_last = 45'd0 - {unfiltered[43], unfiltered} - filter_term - {44'd0, f5_odd && state_upper[17]};

    always_comb begin
      last_selected = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        last_selected |= {40{h1_select[slot]}} & last_output[slot];
      end
    end

    assign new_offset = {{5{last_selected[39]}}, last_selected} + f5_new_offset;
  end

  always_ff @(posedge f5_clk) begin
    f5_new_offset <= offset_from_last;
    f5_offset <= offset_selected;
    f5_ramp_log <= ramp_log_selected;
    f5_half <= (ramp_log_selected == 4'd0) ? 15'd0 : (15'd1 << (ramp_log_selected - 4'd1));
    f5_weight <= weight_selected;
    f5_weight_next <= (weight_selected == 16'd0) ? 16'd0 : (weight_selected - 16'd1);
    f5_flag <= (weight_selected != 16'd0);
    f5_start_log <= ramp_log_config;
    f5_start_half <= (ramp_log_config == 4'd0) ? 15'd0 : (15'd1 << (ramp_log_config - 4'd1));
    f5_start_weight <= 16'd1 << ramp_log_config;
    f5_start_weight_next <= (16'd1 << ramp_log_config) - 16'd1;
  end

  // H1 REGISTER
  assign start = h1_pair_change && h1_history;
  assign weight_next = start ? f5_start_weight_next : f5_weight_next;

  always_ff @(posedge h1_clk) begin
    h1_fused <= fused;
    h1_offset <= start ? new_offset : f5_offset;
    h1_weight <= start ? f5_start_weight : f5_weight;
    h1_ramp_log <= start ? f5_start_log : f5_ramp_log;
    h1_half <= start ? f5_start_half : f5_half;
    h1_flag <= start || f5_flag;
  end

  // HANDOVER STATE
  // Offset and ramp length have a reset although a zero weight hides them,
  // so that a four-state simulation never multiplies an unknown offset.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        capture;
    logic        capture_clk;
    logic        weight_write;
    logic        weight_clk;
    logic        output_write;
    logic        output_clk;
    logic [44:0] offset_q;
    logic [3:0]  ramp_log_q;
    logic [15:0] weight_q;
    logic [39:0] output_q;

    assign capture = h1_valid && h1_select[slot] && start;
    assign weight_write = (h1_valid && h1_select[slot]) || history_clear;
    assign output_write = o_valid && o_select[slot];

    sfu_clock_gate u_capture_gate (
      .clk        (clk),
      .enable     (capture),
      .test_enable(scan_en),
      .gated_clk  (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        offset_q <= '0;
        ramp_log_q <= '0;
      end else begin
        offset_q <= new_offset;
        ramp_log_q <= f5_start_log;
      end
    end

    assign offset_state[slot] = offset_q;
    assign ramp_log_state[slot] = ramp_log_q;

    sfu_clock_gate u_weight_gate (
      .clk        (clk),
      .enable     (weight_write),
      .test_enable(scan_en),
      .gated_clk  (weight_clk)
    );

    always_ff @(posedge weight_clk or negedge rst_n) begin
      if (!rst_n) begin
        weight_q <= '0;
      end else if (history_clear) begin
        weight_q <= '0;
      end else begin
        weight_q <= weight_next;
      end
    end

    assign weight_state[slot] = weight_q;

    sfu_clock_gate u_output_gate (
      .clk        (clk),
      .enable     (output_write),
      .test_enable(scan_en),
      .gated_clk  (output_clk)
    );

    always_ff @(posedge output_clk) begin
      output_q <= saturated;
    end

    assign last_output[slot] = output_q;
  end

  // H2 REGISTER
  // The fused value rides in the products, shifted up by the ramp length,
  // so the shift in H3 returns it unchanged and no adder follows it:
  // y + ((p + half) >>> k) equals (p + half + (y << k)) >>> k. Its low part
  // joins the low product and the rest the high one.
  assign fused_scaled = {{15{h1_fused[43]}}, h1_fused} << h1_ramp_log;

  always_ff @(posedge h2_clk) begin
    h2_product_low <= {16'd0, h1_offset[22:0]} * {23'd0, h1_weight} + {24'd0, h1_half} + {16'd0, fused_scaled[22:0]};
    h2_product_high <= 40'($signed(h1_offset[44:23]) * $signed({1'b0, h1_weight})) + {{4{fused_scaled[58]}}, fused_scaled[58:23]};
    h2_ramp_log <= h1_ramp_log;
    h2_flag <= h1_flag;
  end

  // H3 REGISTER
  assign ramp_total = {h2_product_high, 23'd0} + {24'd0, h2_product_low};

  always_ff @(posedge h3_clk) begin
    h3_sum <= 47'($signed(ramp_total) >>> h2_ramp_log);
    h3_flag <= h2_flag;
  end

  // O REGISTER
  assign sum_fits = (h3_sum[46:39] == 8'd0) || (h3_sum[46:39] == 8'hff);
  assign saturated = sum_fits ? h3_sum[39:0] : (h3_sum[46] ? 40'h80_0000_0000 : 40'h7f_ffff_ffff);
  assign out_clip  = o_valid & ~sum_fits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= o_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      handover <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (o_valid && o_select[slot]) begin
          handover[slot] <= h3_flag;
        end
      end
    end
  end

  always_ff @(posedge o_clk) begin
    out_slot <= 4'(FIRST + int'(o_index));
    out_pos <= saturated;
  end

endmodule
