// Slot selection, slot history and fractional delay of a lane (stages E, D1, D2).
module sfu_lane_delay #(
  parameter int LANES = 2,
  parameter int LANE  = 0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        slot_valid,
  input  logic [$clog2(16/LANES)-1:0] slot_index,
  input  logic                        slot_token,
  input  logic                        history_clear,
  input  logic [16*52-1:0]            slot_words,
  input  logic [(16/LANES)*4-1:0]     shadow_cross,
  input  logic                        e_clk,
  input  logic                        d1_clk,
  input  logic                        d2_clk,
  output logic                        pair_change,
  output logic                        reseed,
  output logic                        history_set,
  output logic [41:0]                 position,
  output logic [39:0]                 cross_position
);

  localparam int SLOTS = 16 / LANES;
  localparam int INDEX_WIDTH = $clog2(SLOTS);
  localparam int FIRST = LANE * SLOTS;

  // SLOT STATE
  logic [39:0]      previous_position [SLOTS];
  logic [3:0]       last_tag [SLOTS];
  logic [SLOTS-1:0] history;

  // ACTIVE CROSS SELECTION
  logic                  cross_clk;
  logic [SLOTS*4-1:0]    cross_active;
  logic [3:0]            cross_slot;

  // STAGE E
  logic [INDEX_WIDTH-1:0] partner_index;
  logic [51:0]            own_word;
  logic [3:0]             own_tag;
  logic [3:0]             partner_tag;
  logic                   own_change;
  logic                   partner_change;
  logic                   same_source;
  logic [39:0]            previous_selected;
  logic [40:0]            step;
  logic [39:0]            cross_selected;

  logic [40:0] e_difference;
  logic [39:0] e_current;
  logic [7:0]  e_fraction;
  logic [39:0] e_cross;

  // STAGE D1
  logic [44:0] d1_low;
  logic [44:0] d1_high;
  logic [39:0] d1_current;

  // CROSS SETTINGS
  sfu_clock_gate u_cross_gate (
    .clk        (clk),
    .enable     (slot_token),
    .test_enable(scan_en),
    .gated_clk  (cross_clk)
  );

  always_ff @(posedge cross_clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_active <= '0;
    end else begin
      cross_active <= shadow_cross;
    end
  end

  // The token cycle carries slot 0 of the new settings' first frame, and the
  // active copy only loads at its end, so that cycle reads the shadow copy,
  // which is held stable while the commit is outstanding.
  assign cross_slot = slot_token ? shadow_cross[4*slot_index +: 4] : cross_active[4*slot_index +: 4];

  // SLOT AND CROSS WORDS
  assign partner_index = slot_index | INDEX_WIDTH'(1);
  assign own_word = slot_words[52*(FIRST+int'(slot_index)) +: 52];
  assign own_tag = own_word[51:48];
  assign partner_tag = slot_words[52*(FIRST+int'(partner_index))+48 +: 4];
  assign cross_selected = slot_words[52*int'(cross_slot) +: 40];

  // SOURCE CHANGES
  // These are the pair's flags when the slot is even; the odd slot takes them
  // from the even slot one stage ahead, whose history is already updated.
  assign own_change = history[slot_index] && (own_tag != last_tag[slot_index]);
  assign partner_change = history[partner_index] && (partner_tag != last_tag[partner_index]);
  assign pair_change = own_change || partner_change;
  assign reseed = pair_change || !history[slot_index] || !history[partner_index];
  assign history_set = history[slot_index];

  // A new source has no previous sample, which makes the step zero, so the
  // subtraction runs beside the tag compare instead of after it.
  assign same_source = history[slot_index] && (own_tag == last_tag[slot_index]);
  assign previous_selected = previous_position[slot_index];
  assign step = {own_word[39], own_word[39:0]} - {previous_selected[39], previous_selected};

  // HISTORY BITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else if (history_clear) begin
      history <= '0;
    end else if (slot_valid) begin
      history[slot_index] <= 1'b1;
    end
  end

  // PREVIOUS POSITION AND TAG
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        write;
    logic        state_clk;
    logic [39:0] position_q;
    logic [3:0]  tag_q;

    assign write = slot_valid && (slot_index == INDEX_WIDTH'(slot));

    sfu_clock_gate u_gate (
      .clk        (clk),
      .enable     (write),
      .test_enable(scan_en),
      .gated_clk  (state_clk)
    );

    always_ff @(posedge state_clk) begin
      position_q <= own_word[39:0];
      tag_q <= own_tag;
    end

    assign previous_position[slot] = position_q;
    assign last_tag[slot] = tag_q;
  end

  // E REGISTER
  always_ff @(posedge e_clk) begin
    e_difference <= same_source ? step : 41'd0;
    e_current <= own_word[39:0];
    e_fraction <= own_word[47:40];
    e_cross <= cross_selected;
  end

  // D1 REGISTER
  // The delay product is split on the fraction's nibbles and summed in D2.
  always_ff @(posedge d1_clk) begin
    d1_low <= $signed(e_difference) * $signed({1'b0, e_fraction[3:0]});
    d1_high <= $signed(e_difference) * $signed({1'b0, e_fraction[7:4]});
    d1_current <= e_current;
    cross_position <= e_cross;
  end

  // D2 REGISTER
  always_ff @(posedge d2_clk) begin
    position <= 42'(({{2{d1_current[39]}}, d1_current, 8'h80} + {d1_high[44], d1_high, 4'd0} + {{5{d1_low[44]}}, d1_low}) >> 8);
  end

endmodule
