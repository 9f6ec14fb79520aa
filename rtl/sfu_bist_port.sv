// BIST access port at the west edge: mode control, boundary registers and read-back.
module sfu_bist_port #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  bist_en,
  input  logic [$clog2(2*LANES)-1:0] bist_sel,
  input  logic                  bist_men,
  input  logic                  bist_wen,
  input  logic                  bist_ren,
  input  logic [8:0]            bist_addr,
  input  logic [63:0]           bist_din,
  input  logic [63:0]           bist_bm,
  output logic [63:0]           bist_dout,
  output logic                  bist_ready,

  input  logic                  core_idle,
  input  logic [LANES-1:0]      map_pending,
  output logic                  bist_active,
  output logic                  bist_block,  // to the map accesses

  output logic                  macro_mode,
  output logic [2*LANES-1:0]    macro_men,   // bit 2l grating, 2l+1 mirror
  output logic                  macro_wen,
  output logic                  macro_ren,
  output logic [8:0]            macro_addr,
  output logic [63:0]           macro_din,
  output logic [63:0]           macro_bm,
  input  logic [LANES*64-1:0]   grating_data,
  input  logic [LANES*32-1:0]   mirror_data
);

  localparam int Macros     = 2 * LANES;
  localparam int SelectBits = $clog2(Macros);

  logic        enable_stage1_q;
  logic        enable_stage2_q;
  logic        mode_q;
  logic        mode_next;
  logic [1:0]  mode_history_q;
  logic        access;
  logic        read_taken;

  logic        read_stage1_q;
  logic        read_stage2_q;
  logic        show_live_q;
  logic [SelectBits-1:0] select_stage1_q;
  logic [SelectBits-1:0] select_stage2_q;
  logic [SelectBits-1:0] select_live_q;
  logic [63:0] live_data;
  logic [63:0] held_data_q;
  logic        boundary_enable;
  logic        boundary_clk;

  // MODE CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_stage1_q <= 1'b0;
      enable_stage2_q <= 1'b0;
    end else begin
      enable_stage1_q <= bist_en;
      enable_stage2_q <= enable_stage1_q;
    end
  end

  always_comb begin
    if (mode_q) begin
      mode_next = enable_stage2_q;
    end else begin
      mode_next = enable_stage2_q & core_idle & ~(|map_pending);
    end
  end

  // The wrappers switch A_BIST_EN two cycles after the mode and keep the
  // macros quiet for one cycle more. Ready therefore waits three cycles, and
  // map accesses stay blocked for three cycles after the mode ends. Frames
  // need no such margin, because a strobe reaches the map pins no earlier
  // than its sixth cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_q         <= 1'b0;
      mode_history_q <= '0;
      bist_ready     <= 1'b0;
      bist_block     <= 1'b0;
    end else begin
      mode_q         <= mode_next;
      mode_history_q <= {mode_history_q[0], mode_q};
      bist_ready     <= mode_next & mode_q & (&mode_history_q);
      bist_block     <= mode_next | mode_q | (|mode_history_q);
    end
  end

  assign bist_active = mode_q;
  assign macro_mode  = mode_q;

  // BOUNDARY REGISTERS
  assign access     = bist_en & bist_ready & bist_men;
  assign read_taken = access & bist_ren;

  // With bist_en low and the read pipeline empty, no register below can
  // change, so their clock stops. Every cycle that may load one is enabled.
  assign boundary_enable = bist_en | (|macro_men) | read_stage1_q | read_stage2_q | show_live_q;

  sfu_clock_gate u_boundary_gate (
    .clk        (clk),
    .enable     (boundary_enable),
    .test_enable(scan_en),
    .gated_clk  (boundary_clk)
  );

  always_ff @(posedge boundary_clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_men  <= '0;
      macro_wen  <= 1'b0;
      macro_ren  <= 1'b0;
      macro_addr <= '0;
      macro_din  <= '0;
      macro_bm   <= '0;
    end else begin
      for (int m = 0; m < Macros; m++) begin
        macro_men[m] <= access && (32'(bist_sel) == m);
      end
      if (access) begin
        macro_wen  <= bist_wen;
        macro_ren  <= bist_ren;
        macro_addr <= bist_addr;
        macro_din  <= bist_din;
        macro_bm   <= bist_bm;
      end
    end
  end

  // READ-BACK
  // The select follows the read through the macro, so bist_dout changes
  // exactly when the new word is in the wrapper's read register.
  always_ff @(posedge boundary_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1_q <= 1'b0;
      read_stage2_q <= 1'b0;
      show_live_q   <= 1'b0;
    end else begin
      read_stage1_q <= read_taken;
      read_stage2_q <= read_stage1_q;
      show_live_q   <= read_stage2_q;
    end
  end

  always_ff @(posedge boundary_clk) begin
    if (read_taken) begin
      select_stage1_q <= bist_sel;
    end
    if (read_stage1_q) begin
      select_stage2_q <= select_stage1_q;
    end
    if (read_stage2_q) begin
      select_live_q <= select_stage2_q;
    end
  end

  always_comb begin
    live_data = '0;
    for (int l = 0; l < LANES; l++) begin
      if (32'(select_live_q) == 2 * l) begin
        live_data = grating_data[64*l +: 64];
      end
      if (32'(select_live_q) == 2 * l + 1) begin
        live_data = {32'b0, mirror_data[32*l +: 32]};
      end
    end
  end

  always_ff @(posedge boundary_clk) begin
    if (show_live_q) begin
      held_data_q <= live_data;
    end
  end

  // The four-lane block's macros in the east corners are too far from the
  // pins for the output budget, so there bist_dout comes from the held
  // register alone, one cycle later.
  if (LANES == 2) begin : g_dout_live
    assign bist_dout = show_live_q ? live_data : held_data_q;
  end else begin : g_dout_held
    assign bist_dout = held_data_q;
  end

endmodule
