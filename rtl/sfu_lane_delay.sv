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
  output logic [16/LANES-1:0]         slot_select,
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
  logic               cross_clk;
  logic [SLOTS*4-1:0] cross_active;

  // SELECTS OF THE NEXT SLOT
  logic [INDEX_WIDTH-1:0] current_index;
  logic [INDEX_WIDTH-1:0] following;
  logic [15:0]            active_following;
  logic [15:0]            active_first;
  logic [15:0]            shadow_following;
  logic [15:0]            shadow_first;
  logic [SLOTS-1:0]       select;
  logic [SLOTS-1:0]       partner_select;
  logic [15:0]            cross_select;
  logic [15:0]            cross_select_new;
  logic                   in_reset;

  // STAGE E
  logic [51:0] own_word;
  logic [3:0]  own_tag;
  logic [3:0]  partner_tag;
  logic        own_history;
  logic        partner_history;
  logic [3:0]  own_last_tag;
  logic [3:0]  partner_last_tag;
  logic [39:0] previous_selected;
  logic        same_source;
  logic [40:0] step;
  logic [39:0] cross_selected;
  logic [39:0] cross_selected_new;

  logic [40:0] e_difference;
  logic [39:0] e_current;
  logic [7:0]  e_fraction;
  logic [39:0] e_cross;
  logic [39:0] e_cross_new;
  logic        e_token;

  // STAGE D1
  logic [48:0] d1_product;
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

  // NEXT SLOT
  // Slots of a frame enter E in ascending order on consecutive cycles, and
  // a frame starts with slot 0, so every select of E is formed a cycle early
  // from the lane's own count and registered. The frame stream only picks
  // between the prepared candidates. A slot that carries the token takes
  // the cross slot from the shadow copy, the active copy loading behind it.
  assign following = current_index + INDEX_WIDTH'(1);
  assign active_following = 16'd1 << cross_active[4*following +: 4];
  assign active_first = 16'd1 << cross_active[3:0];
  assign shadow_following = 16'd1 << shadow_cross[4*following +: 4];
  assign shadow_first = 16'd1 << shadow_cross[3:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_index <= '0;
      select <= SLOTS'(1);
      partner_select <= SLOTS'(2);
      cross_select <= 16'd1;
      cross_select_new <= 16'd1;
    end else if (slot_valid) begin
      current_index <= following;
      select <= {select[SLOTS-2:0], select[SLOTS-1]};
      partner_select <= SLOTS'(1) << (following | INDEX_WIDTH'(1));
      cross_select <= slot_token ? shadow_following : active_following;
      cross_select_new <= shadow_following;
    end else begin
      current_index <= '0;
      select <= SLOTS'(1);
      partner_select <= SLOTS'(2);
      cross_select <= slot_token ? shadow_first : active_first;
      cross_select_new <= shadow_first;
    end
  end

  assign slot_select = select;
  assign in_reset = !rst_n;

  a_predicted_slot : assert property (
    @(posedge clk) disable iff (in_reset)
    slot_valid |-> (select == (SLOTS'(1) << slot_index))
  );

  // SLOT AND CROSS WORDS
  always_comb begin
    own_word = '0;
    partner_tag = '0;
    own_history = 1'b0;
    partner_history = 1'b0;
    own_last_tag = '0;
    partner_last_tag = '0;
    previous_selected = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      own_word |= {52{select[slot]}} & slot_words[52*(FIRST+slot) +: 52];
      own_history |= select[slot] && history[slot];
      own_last_tag |= {4{select[slot]}} & last_tag[slot];
      previous_selected |= {40{select[slot]}} & previous_position[slot];
      partner_tag |= {4{partner_select[slot]}} & slot_words[52*(FIRST+slot)+48 +: 4];
      partner_history |= partner_select[slot] && history[slot];
      partner_last_tag |= {4{partner_select[slot]}} & last_tag[slot];
    end
  end

  always_comb begin
    cross_selected = '0;
    cross_selected_new = '0;
    for (int slot = 0; slot < 16; slot++) begin
      cross_selected |= {40{cross_select[slot]}} & slot_words[52*slot +: 40];
      cross_selected_new |= {40{cross_select_new[slot]}} & slot_words[52*slot +: 40];
    end
  end

  assign own_tag = own_word[51:48];

  // SOURCE CHANGES
  // These are the pair's flags when the slot is even; the odd slot takes them
  // from the even slot one stage ahead, whose history is already updated.
  assign pair_change = (own_history && (own_tag != own_last_tag)) || (partner_history && (partner_tag != partner_last_tag));
  assign reseed = pair_change || !own_history || !partner_history;
  assign history_set = own_history;

  // A new source has no previous sample, which makes the step zero, so the
  // subtraction runs beside the tag compare instead of after it.
  assign same_source = own_history && (own_tag == own_last_tag);
  assign step = {own_word[39], own_word[39:0]} - {previous_selected[39], previous_selected};

  // HISTORY BITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else if (history_clear) begin
      history <= '0;
    end else if (slot_valid) begin
      history <= history | select;
    end
  end

  // PREVIOUS POSITION AND TAG
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        write;
    logic        state_clk;
    logic [39:0] position_q;
    logic [3:0]  tag_q;

    assign write = slot_valid && select[slot];

    sfu_clock_gate u_gate (
      .clk        (clk),
      .enable     (write),
      .test_enable(scan_en),
      .gated_clk  (state_clk)
    );

    always_ff @(posedge state_clk) begin
      position_q <= slot_words[52*(FIRST+slot) +: 40];
      tag_q <= slot_words[52*(FIRST+slot)+48 +: 4];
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
    e_cross_new <= cross_selected_new;
    e_token <= slot_token;
  end

  // D1 REGISTER
  always_ff @(posedge d1_clk) begin
    d1_product <= 49'($signed(e_difference) * $signed({1'b0, e_fraction}));
    d1_current <= e_current;
    cross_position <= e_token ? e_cross_new : e_cross;
  end

  // D2 REGISTER
  always_ff @(posedge d2_clk) begin
    position <= 42'(({{2{d1_current[39]}}, d1_current, 8'h80} + {d1_product[48], d1_product}) >> 8);
  end

endmodule
