// Handover ramp, output saturation and output registers of a lane (stages H1 to O).
module sfu_lane_handover #(
  parameter int LANES = 2,
  parameter int LANE  = 0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        load,
  input  logic                        history_clear,
  input  logic                        h1_clk,
  input  logic                        h2_clk,
  input  logic                        h3_clk,
  input  logic                        o_clk,
  input  logic                        h1_valid,
  input  logic [$clog2(16/LANES)-1:0] h1_index,
  input  logic                        h1_pair_change,
  input  logic                        h1_history,
  input  logic                        o_valid,
  input  logic [$clog2(16/LANES)-1:0] o_index,
  input  logic [(16/LANES)*4-1:0]     shadow_ramp_log,
  input  logic [43:0]                 fused,
  output logic                        out_valid,
  output logic [3:0]                  out_slot,
  output logic [39:0]                 out_pos,
  output logic [16/LANES-1:0]         handover
);

  localparam int SLOTS = 16 / LANES;
  localparam int INDEX_WIDTH = $clog2(SLOTS);
  localparam int FIRST = LANE * SLOTS;

  // SLOT STATE
  logic [39:0] last_output [SLOTS];
  logic [44:0] offset_state [SLOTS];
  logic [3:0]  ramp_log_state [SLOTS];
  logic [15:0] weight_state [SLOTS];

  // ACTIVE SETTINGS
  logic               config_clk;
  logic [SLOTS*4-1:0] ramp_log_active;

  // STAGE H1
  logic        start;
  logic [39:0] last_selected;
  logic [44:0] new_offset;
  logic [3:0]  ramp_log_config;
  logic [44:0] offset;
  logic [3:0]  ramp_log;
  logic [15:0] weight;
  logic        flag;
  logic [15:0] weight_next;

  logic [43:0] h1_fused;
  logic [44:0] h1_offset;
  logic [15:0] h1_weight;
  logic [3:0]  h1_ramp_log;
  logic        h1_flag;

  // STAGE H2
  logic [43:0] h2_fused;
  logic [38:0] h2_product_low;
  logic [38:0] h2_product_high;
  logic [14:0] h2_half;
  logic [3:0]  h2_ramp_log;
  logic        h2_flag;

  // STAGE H3
  logic [61:0]        ramp_product;
  logic [45:0]        ramp_scaled;
  logic [46:0]        h3_sum;
  logic               h3_flag;

  // STAGE O
  logic        sum_fits;
  logic [39:0] saturated;

  // RAMP LENGTH SETTINGS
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

  // H1 REGISTER
  assign start = h1_pair_change && h1_history;
  assign last_selected = last_output[h1_index];
  assign new_offset = {{5{last_selected[39]}}, last_selected} - {fused[43], fused};
  assign ramp_log_config = ramp_log_active[4*h1_index +: 4];

  assign offset = start ? new_offset : offset_state[h1_index];
  assign ramp_log = start ? ramp_log_config : ramp_log_state[h1_index];
  assign weight = start ? (16'd1 << ramp_log_config) : weight_state[h1_index];
  assign flag = (weight != 16'd0);
  assign weight_next = flag ? (weight - 16'd1) : 16'd0;

  always_ff @(posedge h1_clk) begin
    h1_fused <= fused;
    h1_offset <= offset;
    h1_weight <= weight;
    h1_ramp_log <= ramp_log;
    h1_flag <= flag;
  end

  // HANDOVER STATE
  // Offset and ramp length have a reset although a zero weight hides them,
  // so that a four-state simulation never multiplies an unknown offset.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        selected;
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

    assign selected = (h1_index == INDEX_WIDTH'(slot));
    assign capture = h1_valid && selected && start;
    assign weight_write = (h1_valid && selected) || history_clear;
    assign output_write = o_valid && (o_index == INDEX_WIDTH'(slot));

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
        ramp_log_q <= ramp_log_config;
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
  always_ff @(posedge h2_clk) begin
    h2_fused <= h1_fused;
    h2_product_low <= {16'd0, h1_offset[22:0]} * {23'd0, h1_weight};
    h2_product_high <= $signed(h1_offset[44:23]) * $signed({1'b0, h1_weight});
    h2_half <= (h1_ramp_log == 4'd0) ? 15'd0 : (15'd1 << (h1_ramp_log - 4'd1));
    h2_ramp_log <= h1_ramp_log;
    h2_flag <= h1_flag;
  end

  // H3 REGISTER
  assign ramp_product = {h2_product_high, 23'd0} + {23'd0, h2_product_low} + {47'd0, h2_half};
  assign ramp_scaled = 46'($signed(ramp_product) >>> h2_ramp_log);

  always_ff @(posedge h3_clk) begin
    h3_sum <= {{3{h2_fused[43]}}, h2_fused} + {ramp_scaled[45], ramp_scaled};
    h3_flag <= h2_flag;
  end

  // O REGISTER
  assign sum_fits = (h3_sum[46:39] == 8'd0) || (h3_sum[46:39] == 8'hff);
  assign saturated = sum_fits ? h3_sum[39:0] : (h3_sum[46] ? 40'h80_0000_0000 : 40'h7f_ffff_ffff);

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
    end else if (o_valid) begin
      handover[o_index] <= h3_flag;
    end
  end

  always_ff @(posedge o_clk) begin
    out_slot <= 4'(FIRST + int'(o_index));
    out_pos <= saturated;
  end

endmodule
