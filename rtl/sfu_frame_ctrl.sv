// Strobe acceptance, slot sequencing and the core side of the commit handshake.
module sfu_frame_ctrl #(
  parameter int LANES = 2
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          sns_strobe,
  input  logic                          bist_active,
  input  logic                          commit_req,            // ring domain
  input  logic                          shadow_run,
  input  logic                          shadow_overrun_clear,
  input  logic                          shadow_saturated_clear,
  input  logic [55:0]                   shadow_route,
  input  logic [LANES-1:0]              token_done,
  input  logic [LANES-1:0]              lane_busy,
  input  logic [LANES-1:0]              output_clip,           // stage O, this cycle
  input  logic [LANES-1:0]              output_token,          // stage O, this cycle
  output logic                          capture_load,
  output logic                          slot_load,
  output logic                          slot_valid,
  output logic [$clog2(16/LANES)-1:0]   slot_index,
  output logic                          slot_token,
  output logic                          history_clear,
  output logic [55:0]                   active_route,
  output logic                          commit_ack,
  output logic                          commit_busy,
  output logic                          core_idle,
  output logic                          overrun,
  output logic                          saturated
);

  localparam int FRAME      = 16 / LANES;
  localparam int SLOTS      = 16 / LANES;
  localparam int COUNT_BITS = $clog2(FRAME);
  localparam int INDEX_BITS = $clog2(SLOTS);

  typedef enum logic [1:0] {
    COMMIT_IDLE,
    COMMIT_WAIT,
    COMMIT_TOKEN,
    COMMIT_ACK
  } commit_state_t;

  commit_state_t         state_q;
  commit_state_t         state_d;
  logic [COUNT_BITS-1:0] wait_count_q;        // cycles spent waiting for a strobe
  logic [LANES-1:0]      done_q;              // lanes the token has left
  logic [COUNT_BITS-1:0] holdoff_q;           // cycles left in the overrun interval
  logic                  run_q;
  logic [55:0]           route_q;
  logic                  request_seen;
  logic                  strobe_live;
  logic                  accept;
  logic                  drop;
  logic                  window_end;
  logic                  token_enter;
  logic                  run_start;
  logic                  token_clk;
  logic [LANES-1:0]      done_d;
  logic                  frame_load_q;        // capture register holds a new frame
  logic                  token_load_q;        // token one cycle behind its entry
  logic                  clear_load_q;
  logic                  frame_busy;
  logic                  saturated_clear_q;   // commit with either clear on its way to stage O

  // COMMIT REQUEST
  // The synchronizer output opens the waiting window through the state
  // register alone. A strobe six core cycles after the ring edge that raised
  // the request must find the window open, so no stage may be added here.
  sfu_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (commit_req),
    .q    (request_seen)
  );

  // STROBE ACCEPTANCE
  assign strobe_live  = sns_strobe & run_q & ~bist_active;
  assign accept       = strobe_live & (holdoff_q == '0);
  assign drop         = strobe_live & (holdoff_q != '0);
  assign capture_load = accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff_q <= '0;
    end else if (accept) begin
      holdoff_q <= COUNT_BITS'(FRAME - 1);
    end else if (holdoff_q != '0) begin
      holdoff_q <= holdoff_q - 1'b1;
    end
  end

  // TOKEN ENTRY
  // The token takes the first strobe accepted in the waiting window, and
  // enters alone in the window's last cycle when no strobe comes.
  assign window_end  = wait_count_q == COUNT_BITS'(FRAME - 1);
  assign token_enter = (state_q == COMMIT_WAIT) & (accept | window_end);
  assign run_start   = token_enter & ~run_q & shadow_run;

  // The strobe that carries the token is judged before the commit, so the
  // commit's overrun clear wins over a strobe dropped in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= 1'b0;
    end else if (token_enter & shadow_overrun_clear) begin
      overrun <= 1'b0;
    end else if (drop) begin
      overrun <= 1'b1;
    end
  end

  // OUTPUT SATURATION
  // The clear of a commit with overrun_clear or saturated_clear travels with
  // the token and acts at stage O, so outputs of frames ahead of the token
  // can still set the flag, and a clip of the token's own slot sets it again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated_clear_q <= 1'b0;
    end else if (token_enter) begin
      saturated_clear_q <= shadow_overrun_clear | shadow_saturated_clear;
    end else if (|output_token) begin
      saturated_clear_q <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated <= 1'b0;
    end else if (saturated_clear_q & (|output_token)) begin
      saturated <= |output_clip;
    end else if (|output_clip) begin
      saturated <= 1'b1;
    end
  end

  // ACTIVE CONFIGURATION
  sfu_clock_gate u_active_gate (
    .clk        (clk),
    .enable     (token_enter),
    .test_enable(scan_en),
    .gated_clk  (token_clk)
  );

  always_ff @(posedge token_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q   <= 1'b0;
      route_q <= '0;
    end else begin
      run_q   <= shadow_run;
      route_q <= shadow_route;
    end
  end

  assign active_route = route_q;

  // COMMIT HANDSHAKE
  assign done_d = done_q | token_done;

  always_comb begin
    state_d = state_q;
    case (state_q)
      COMMIT_IDLE: begin
        if (request_seen) begin
          state_d = COMMIT_WAIT;
        end
      end
      COMMIT_WAIT: begin
        if (token_enter) begin
          state_d = COMMIT_TOKEN;
        end
      end
      COMMIT_TOKEN: begin
        if (&done_d) begin
          state_d = COMMIT_ACK;
        end
      end
      COMMIT_ACK: begin
        if (!request_seen) begin
          state_d = COMMIT_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q      <= COMMIT_IDLE;
      wait_count_q <= '0;
      done_q       <= '0;
      commit_ack   <= 1'b0;
      commit_busy  <= 1'b0;
    end else begin
      state_q     <= state_d;
      commit_ack  <= state_d == COMMIT_ACK;
      commit_busy <= state_d != COMMIT_IDLE;

      if (state_q == COMMIT_WAIT) begin
        wait_count_q <= wait_count_q + 1'b1;
      end else begin
        wait_count_q <= '0;
      end

      if (state_q == COMMIT_TOKEN) begin
        done_q <= done_d;
      end else begin
        done_q <= '0;
      end
    end
  end

  // SLOT STREAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_load_q  <= 1'b0;
      token_load_q  <= 1'b0;
      clear_load_q  <= 1'b0;
      slot_valid    <= 1'b0;
      slot_index    <= '0;
      slot_token    <= 1'b0;
      history_clear <= 1'b0;
    end else begin
      frame_load_q  <= accept;
      token_load_q  <= token_enter;
      clear_load_q  <= run_start;
      slot_token    <= token_load_q;
      history_clear <= clear_load_q;

      if (frame_load_q) begin
        slot_valid <= 1'b1;
        slot_index <= '0;
      end else if (slot_valid && slot_index != INDEX_BITS'(SLOTS - 1)) begin
        slot_index <= slot_index + 1'b1;
      end else begin
        slot_valid <= 1'b0;
      end
    end
  end

  assign slot_load = frame_load_q;

  // IDLE STATUS
  assign frame_busy = frame_load_q | token_load_q | slot_valid | slot_token;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_idle <= 1'b0;
    end else begin
      core_idle <= ~run_q & ~frame_busy & ~|lane_busy & ~request_seen & (state_q == COMMIT_IDLE);
    end
  end

endmodule
