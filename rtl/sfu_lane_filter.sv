// Drift correction of even slots, complementary filter of odd slots and the pairs' drift ratios.
module sfu_lane_filter #(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        alpha_load,
  input  logic                        gain_load,
  input  logic                        c1_clk,
  input  logic                        c2_clk,
  input  logic                        r1_clk,
  input  logic                        f1_clk,
  input  logic                        f2_clk,
  input  logic                        f3_clk,
  input  logic                        f4_clk,
  input  logic                        f5_clk,
  input  logic [$clog2(16/LANES)-2:0] c1_pair,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        c2_valid,             // four lanes only
  input  logic                        c2_odd,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        c2_reseed,
  input  logic                        r1_odd,
  input  logic [$clog2(16/LANES)-2:0] f1_pair,
  input  logic [$clog2(16/LANES)-1:0] f3_index,
  input  logic                        f4_valid,
  input  logic                        f4_odd_slot,
  input  logic                        f4_reseed,
  input  logic [$clog2(16/LANES)-1:0] f5_index,
  input  logic                        ratio_valid,
  input  logic                        ratio_reseed,
  input  logic [(16/LANES)/2*18-1:0]  shadow_alpha,
  input  logic [(16/LANES)/2*18-1:0]  shadow_gain,
  input  logic [42:0]                 corrected,
  input  logic [42:0]                 magnitude,
  output logic [43:0]                 fused,
  output logic [43:0]                 unfiltered,
  output logic [41:17]                state_upper
);

  localparam int SLOTS = 16 / LANES;
  localparam int PAIRS = SLOTS / 2;
  localparam int PAIR_WIDTH = $clog2(SLOTS) - 1;

  // PAIR STATE
  logic [41:0] filter_state [PAIRS];
  logic [17:0] ratio_ahead [PAIRS];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] ratio_two_back [PAIRS];    // four lanes only
  /* verilator lint_on UNUSEDSIGNAL */

  // ACTIVE SETTINGS
  logic                alpha_clk;
  logic                gain_clk;
  logic [PAIRS*18-1:0] alpha_active;
  logic [PAIRS*18-1:0] gain_active;

  // PAIR SELECTS
  logic [PAIRS-1:0] c2_select;
  logic [PAIRS-1:0] f2_select;
  logic [PAIRS-1:0] f4_select;
  logic [PAIRS-1:0] ratio_select;
  logic             f1_odd;
  logic             f4_odd;
  logic             f5_odd;
  logic             ratio_odd;

  // STAGE C2
  logic [17:0] applied_ratio;
  logic [17:0] c2_ratio;
  logic [17:0] r1_ratio;

  // STAGE R1
  logic [39:0] r1_product_low;
  logic [39:0] r1_product_high;
  logic [42:0] r1_corrected;

  // STAGE R2 AND F1
  logic [43:0] drift;
  logic [43:0] f1_value;
  logic [44:0] f1_difference;

  // STAGE F2
  logic        difference_fits;
  logic [23:0] bound;
  logic [23:0] limited;
  logic [42:0] error_inside;
  logic [42:0] error_bound;
  logic [41:0] state_selected;
  logic [17:0] alpha_selected;
  logic [43:0] f2_value;
  logic [23:0] f2_limited;
  logic [41:0] f2_state;
  logic [42:0] f2_error;
  logic [17:0] f2_alpha;

  // STAGE F3
  logic [43:0] f3_value;
  logic [23:0] f3_limited;
  logic [41:0] f3_state;
  logic [39:0] f3_product_low;
  logic [39:0] f3_product_high;

  // STAGE F4
  logic [41:0] updated_state;
  logic [41:0] next_state;
  logic [17:0] gain_selected;
  logic [43:0] f4_value;
  logic [41:17] f4_state;
  logic [17:0] f4_gain;

  // STAGE F5
  logic [43:0] filtered;
  logic [29:0] f5_gain_low;
  logic [29:0] f5_gain_high;
  logic [17:0] f5_gain_carry;

  // RATIO
  logic [30:0] ratio_raw;
  logic [17:0] ratio_next;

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

  // PAIR SELECTS
  // Each is decoded in the stage ahead of its use and registered there.
  always_ff @(posedge c1_clk) begin
    c2_select <= PAIRS'(1) << c1_pair;
  end

  always_ff @(posedge r1_clk) begin
    f1_odd <= r1_odd;
  end

  always_ff @(posedge f1_clk) begin
    f2_select <= PAIRS'(1) << f1_pair;
  end

  always_ff @(posedge f3_clk) begin
    f4_select <= PAIRS'(1) << f3_index[PAIR_WIDTH:1];
    f4_odd <= f3_index[0];
  end

  always_ff @(posedge f4_clk) begin
    f5_odd <= f4_odd_slot;
  end

  always_ff @(posedge f5_clk) begin
    ratio_select <= PAIRS'(1) << f5_index[PAIR_WIDTH:1];
    ratio_odd <= f5_index[0];
  end

  // C2 REGISTER
  // The ratio is read a stage ahead of its product. With two lanes the last
  // frame's ratio step (stage H1 of its odd slot) lands in this very cycle
  // when frames come eight cycles apart, so the read takes the value being
  // written.
  // The second-last register then holds q from two frames back. A reseed
  // frame applies no ratio, and its ratio step writes 0 to the second-last
  // register for the frame after it.
  always_comb begin
    applied_ratio = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      applied_ratio |= {18{c2_select[pair]}} & ratio_ahead[pair];
    end
  end

  always_ff @(posedge c2_clk) begin
    r1_ratio <= c2_reseed ? 18'd0 : c2_ratio;
  end

  // R1 REGISTER
  always_ff @(posedge r1_clk) begin
    r1_product_low <= $signed({1'b0, magnitude[21:0]}) * $signed(r1_ratio);
    r1_product_high <= $signed({1'b0, magnitude[42:22]}) * $signed(r1_ratio);
    r1_corrected <= corrected;
  end

  // R2 AND F1 REGISTER
  // The odd slot reads the even slot's drift-corrected value from this
  // stage's own register, one stage ahead of it.
  assign drift = 44'(({r1_corrected[42], r1_corrected, 30'd0} + {{12{r1_product_high[39]}}, r1_product_high, 22'd0} + {{34{r1_product_low[39]}}, r1_product_low} + (74'd1 << 29)) >> 30);

  always_ff @(posedge f1_clk) begin
    f1_value <= f1_odd ? {r1_corrected[42], r1_corrected} : drift;
    f1_difference <= {f1_value[43], f1_value} - {{2{r1_corrected[42]}}, r1_corrected};
  end

  // F2 REGISTER
  always_comb begin
    state_selected = '0;
    alpha_selected = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      state_selected |= {42{f2_select[pair]}} & filter_state[pair];
      alpha_selected |= {18{f2_select[pair]}} & alpha_active[18*pair +: 18];
    end
  end

  // The error is formed from the unlimited difference and from the bound
  // side by side, and the range check only picks one.
  assign difference_fits = (f1_difference[44:23] == 22'd0) || (f1_difference[44:23] == {22{1'b1}});
  assign bound = f1_difference[44] ? 24'h800000 : 24'h7fffff;
  assign limited = difference_fits ? f1_difference[23:0] : bound;
  assign error_inside = {f1_difference[23], f1_difference[23:0], 18'd0} - {state_selected[41], state_selected};
  assign error_bound = {bound[23], bound, 18'd0} - {state_selected[41], state_selected};

  always_ff @(posedge f2_clk) begin
    f2_value <= f1_value;
    f2_limited <= limited;
    f2_state <= state_selected;
    f2_error <= difference_fits ? error_inside : error_bound;
    f2_alpha <= alpha_selected;
  end

  // F3 REGISTER
  always_ff @(posedge f3_clk) begin
    f3_value <= f2_value;
    f3_limited <= f2_limited;
    f3_state <= f2_state;
    f3_product_low <= {22'd0, f2_alpha} * {18'd0, f2_error[21:0]};
    f3_product_high <= $signed({1'b0, f2_alpha}) * $signed(f2_error[42:22]);
  end

  // F4 REGISTER
  // The odd slot of the next frame reads the state in its F2, after this
  // write.
  assign updated_state = 42'(({{2{f3_state[41]}}, f3_state, 18'd0} + {f3_product_high, 22'd0} + {22'd0, f3_product_low} + (62'd1 << 17)) >> 18);
  assign next_state = f4_reseed ? {f3_limited, 18'd0} : updated_state;

  always_comb begin
    gain_selected = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      gain_selected |= {18{f4_select[pair]}} & gain_active[18*pair +: 18];
    end
  end

  always_ff @(posedge f4_clk) begin
    f4_value <= f3_value;
    f4_state <= next_state[41:17];
    f4_gain <= gain_selected;
  end

  // PAIR STATE REGISTERS
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic        state_write;
    logic        state_clk;
    logic        ratio_write;
    logic        ratio_clk;
    logic [41:0] state_q;
    logic [17:0] last_q;
    logic [17:0] previous_q;

    assign state_write = f4_valid && f4_odd && f4_select[pair];
    assign ratio_write = ratio_valid && ratio_odd && ratio_select[pair];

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

    assign ratio_ahead[pair] = ratio_write ? (ratio_reseed ? 18'd0 : last_q) : previous_q;

    // FRAMES IN FLIGHT
    // With frames four cycles apart a pair's C2 read runs up to two frames
    // ahead of its H1 write. The count of frames read but not yet written,
    // a write in this cycle included, tells where q of two frames back is:
    // second-last register (0), last register (1) or the value being
    // written (2).
    if (LANES > 2) begin : g_in_flight
      logic       read_frame;
      logic [1:0] flight_q;
      logic       reseed_last_q;              // the pair's last frame read in C2

      assign read_frame = c2_valid && !c2_odd && c2_select[pair];

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          flight_q <= '0;
          reseed_last_q <= 1'b0;
        end else begin
          flight_q <= flight_q + {1'b0, read_frame} - {1'b0, ratio_write};
          if (read_frame) begin
            reseed_last_q <= c2_reseed;
          end
        end
      end

      always_comb begin
        if (flight_q == 2'd0) begin
          ratio_two_back[pair] = previous_q;
        end else if (reseed_last_q) begin
          ratio_two_back[pair] = 18'd0;
        end else if (flight_q == 2'd1) begin
          ratio_two_back[pair] = last_q;
        end else begin
          ratio_two_back[pair] = ratio_next;
        end
      end
    end
  end

  if (LANES > 2) begin : g_ratio_in_flight
    always_comb begin
      c2_ratio = '0;
      for (int pair = 0; pair < PAIRS; pair++) begin
        c2_ratio |= {18{c2_select[pair]}} & ratio_two_back[pair];
      end
    end
  end else begin : g_ratio_written
    assign c2_ratio = applied_ratio;
  end

  assign unfiltered = f4_value;
  assign state_upper = f4_state;

  // F5 REGISTER
  assign filtered = f4_value + {{20{f4_state[41]}}, f4_state[41:18]} + {43'd0, f4_state[17]};

  always_ff @(posedge f5_clk) begin
    fused <= f5_odd ? filtered : f4_value;
    f5_gain_low <= $signed(f4_gain) * $signed({1'b0, f4_state[29:18]});
    f5_gain_high <= $signed(f4_gain) * $signed(f4_state[41:30]);
    f5_gain_carry <= f4_state[17] ? f4_gain : 18'd0;
  end

  // DRIFT RATIO
  assign ratio_raw = 31'(({f5_gain_high[29], f5_gain_high, 12'd0} + {{13{f5_gain_low[29]}}, f5_gain_low} + {{25{f5_gain_carry[17]}}, f5_gain_carry} + (43'd1 << 11)) >> 12);
  assign ratio_next = (ratio_raw[30:17] == 14'd0 || ratio_raw[30:17] == {14{1'b1}}) ? ratio_raw[17:0] : (ratio_raw[30] ? 18'h20000 : 18'h1ffff);

endmodule
