// Drift correction of even slots, complementary filter of odd slots and the pairs' drift ratios.
module sfu_lane_filter #(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        alpha_load,
  input  logic                        gain_load,
  input  logic                        r1_clk,
  input  logic                        f1_clk,
  input  logic                        f2_clk,
  input  logic                        f3_clk,
  input  logic                        f4_clk,
  input  logic [$clog2(16/LANES)-2:0] r1_pair,
  input  logic                        r1_reseed,
  input  logic [$clog2(16/LANES)-1:0] f1_index,
  input  logic [$clog2(16/LANES)-2:0] f2_pair,
  input  logic                        f3_valid,
  input  logic [$clog2(16/LANES)-1:0] f3_index,
  input  logic                        f3_reseed,
  input  logic [$clog2(16/LANES)-1:0] f4_index,
  input  logic                        ratio_valid,
  input  logic [$clog2(16/LANES)-1:0] ratio_index,
  input  logic                        ratio_reseed,
  input  logic [(16/LANES)/2*18-1:0]  shadow_alpha,
  input  logic [(16/LANES)/2*18-1:0]  shadow_gain,
  input  logic [42:0]                 corrected,
  input  logic [42:0]                 magnitude,
  output logic [43:0]                 fused
);

  localparam int SLOTS = 16 / LANES;
  localparam int PAIRS = SLOTS / 2;
  localparam int PAIR_WIDTH = $clog2(SLOTS) - 1;

  // PAIR STATE
  logic [41:0] filter_state [PAIRS];
  logic [17:0] ratio_previous [PAIRS];

  // ACTIVE SETTINGS
  logic                alpha_clk;
  logic                gain_clk;
  logic [PAIRS*18-1:0] alpha_active;
  logic [PAIRS*18-1:0] gain_active;

  // PAIR SELECTION
  logic [PAIR_WIDTH-1:0] f1_pair;
  logic [PAIR_WIDTH-1:0] f3_pair;
  logic [PAIR_WIDTH-1:0] f4_pair;
  logic [PAIR_WIDTH-1:0] ratio_pair;

  // STAGE R1
  logic [17:0] applied_ratio;
  logic [39:0] r1_product_low;
  logic [39:0] r1_product_high;
  logic [42:0] r1_corrected;

  // STAGE R2 AND F1
  logic [43:0] drift;
  logic [44:0] difference;
  logic        difference_fits;
  logic [23:0] limited;
  logic [41:0] f1_state;
  logic [43:0] f1_value;
  logic [23:0] f1_limited;
  logic [42:0] f1_error;

  // STAGE F2
  logic [17:0] alpha;
  logic [43:0] f2_value;
  logic [23:0] f2_limited;
  logic [39:0] f2_product_low;
  logic [39:0] f2_product_high;

  // STAGE F3
  logic [41:0] f3_state_old;
  logic [41:0] updated_state;
  logic [41:0] next_state;
  logic [43:0] f3_value;
  logic [41:17] f3_state;

  // STAGE F4
  logic [17:0] gain;
  logic [43:0] filtered;
  logic [29:0] f4_gain_low;
  logic [29:0] f4_gain_high;
  logic [17:0] f4_gain_carry;

  // RATIO
  logic [30:0] ratio_raw;
  logic [17:0] ratio_next;

  assign f1_pair = f1_index[$clog2(SLOTS)-1:1];
  assign f3_pair = f3_index[$clog2(SLOTS)-1:1];
  assign f4_pair = f4_index[$clog2(SLOTS)-1:1];
  assign ratio_pair = ratio_index[$clog2(SLOTS)-1:1];

  // ALPHA AND GAIN SETTINGS
  sfu_clock_gate u_alpha_gate (
    .clk        (clk),
    .enable     (alpha_load),
    .test_enable(scan_en),
    .gated_clk  (alpha_clk)
  );

  always_ff @(posedge alpha_clk or negedge rst_n) begin
    if (!rst_n) begin
      alpha_active <= '0;
    end else begin
      alpha_active <= shadow_alpha;
    end
  end

  sfu_clock_gate u_gain_gate (
    .clk        (clk),
    .enable     (gain_load),
    .test_enable(scan_en),
    .gated_clk  (gain_clk)
  );

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_active <= '0;
    end else begin
      gain_active <= shadow_gain;
    end
  end

  // R1 REGISTER
  // The last frame's ratio step (stage H1 of its odd slot) lands one cycle
  // before this read when frames come eight cycles apart, so the second-last
  // register holds q from two frames back. A reseed frame applies no ratio,
  // and its ratio step writes 0 to the second-last register for the frame
  // after it.
  assign applied_ratio = r1_reseed ? 18'd0 : ratio_previous[r1_pair];

  always_ff @(posedge r1_clk) begin
    r1_product_low <= $signed({1'b0, magnitude[21:0]}) * $signed(applied_ratio);
    r1_product_high <= $signed({1'b0, magnitude[42:22]}) * $signed(applied_ratio);
    r1_corrected <= corrected;
  end

  // R2 AND F1 REGISTER
  // The odd slot reads the even slot's drift-corrected value from this
  // stage's own register, one stage ahead of it.
  assign drift = 44'(({r1_corrected[42], r1_corrected, 30'd0} + {{12{r1_product_high[39]}}, r1_product_high, 22'd0} + {{34{r1_product_low[39]}}, r1_product_low} + (74'd1 << 29)) >> 30);

  assign f1_state = filter_state[f1_pair];
  assign difference = {f1_value[43], f1_value} - {{2{r1_corrected[42]}}, r1_corrected};
  assign difference_fits = (difference[44:23] == 22'd0) || (difference[44:23] == {22{1'b1}});
  assign limited = difference_fits ? difference[23:0] : (difference[44] ? 24'h800000 : 24'h7fffff);

  always_ff @(posedge f1_clk) begin
    f1_value <= f1_index[0] ? {r1_corrected[42], r1_corrected} : drift;
    f1_limited <= limited;
    f1_error <= {limited[23], limited, 18'd0} - {f1_state[41], f1_state};
  end

  // F2 REGISTER
  assign alpha = alpha_active[18*f2_pair +: 18];

  always_ff @(posedge f2_clk) begin
    f2_value <= f1_value;
    f2_limited <= f1_limited;
    f2_product_low <= {22'd0, alpha} * {18'd0, f1_error[21:0]};
    f2_product_high <= $signed({1'b0, alpha}) * $signed(f1_error[42:22]);
  end

  // F3 REGISTER
  assign f3_state_old = filter_state[f3_pair];
  assign updated_state = 42'(({{2{f3_state_old[41]}}, f3_state_old, 18'd0} + {f2_product_high, 22'd0} + {22'd0, f2_product_low} + (62'd1 << 17)) >> 18);
  assign next_state = f3_reseed ? {f2_limited, 18'd0} : updated_state;

  always_ff @(posedge f3_clk) begin
    f3_value <= f2_value;
    f3_state <= next_state[41:17];
  end

  // FILTER STATE
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic        state_write;
    logic        state_clk;
    logic        ratio_write;
    logic        ratio_clk;
    logic [41:0] state_q;
    logic [17:0] last_q;
    logic [17:0] previous_q;

    assign state_write = f3_valid && f3_index[0] && (f3_pair == PAIR_WIDTH'(pair));
    assign ratio_write = ratio_valid && ratio_index[0] && (ratio_pair == PAIR_WIDTH'(pair));

    sfu_clock_gate u_state_gate (
      .clk        (clk),
      .enable     (state_write),
      .test_enable(scan_en),
      .gated_clk  (state_clk)
    );

    always_ff @(posedge state_clk) begin
      state_q <= next_state;
    end

    assign filter_state[pair] = state_q;

    sfu_clock_gate u_ratio_gate (
      .clk        (clk),
      .enable     (ratio_write),
      .test_enable(scan_en),
      .gated_clk  (ratio_clk)
    );

    always_ff @(posedge ratio_clk or negedge rst_n) begin
      if (!rst_n) begin
        last_q <= '0;
        previous_q <= '0;
      end else begin
        last_q <= ratio_next;
        previous_q <= ratio_reseed ? 18'd0 : last_q;
      end
    end

    assign ratio_previous[pair] = previous_q;
  end

  // F4 REGISTER
  assign gain = gain_active[18*f4_pair +: 18];
  assign filtered = f3_value + {{20{f3_state[41]}}, f3_state[41:18]} + {43'd0, f3_state[17]};

  always_ff @(posedge f4_clk) begin
    fused <= f4_index[0] ? filtered : f3_value;
    f4_gain_low <= $signed(gain) * $signed({1'b0, f3_state[29:18]});
    f4_gain_high <= $signed(gain) * $signed(f3_state[41:30]);
    f4_gain_carry <= f3_state[17] ? gain : 18'd0;
  end

  // DRIFT RATIO
  assign ratio_raw = 31'(({f4_gain_high[29], f4_gain_high, 12'd0} + {{13{f4_gain_low[29]}}, f4_gain_low} + {{25{f4_gain_carry[17]}}, f4_gain_carry} + (43'd1 << 11)) >> 12);
  assign ratio_next = (ratio_raw[30:17] == 14'd0 || ratio_raw[30:17] == {14{1'b1}}) ? ratio_raw[17:0] : (ratio_raw[30] ? 18'h20000 : 18'h1ffff);

endmodule
