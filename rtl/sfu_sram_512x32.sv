// Mirror map: 512 x 32 single-port macro with pin registers and read-data register.
module sfu_sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [8:0]  lane_addr,
  input  logic        lane_read,

  input  logic        map_select,
  input  logic [8:0]  map_addr,
  input  logic        map_write_enable,
  input  logic        map_read_enable,
  input  logic [31:0] map_wdata,

  input  logic        bist_mode,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din,
  input  logic [31:0] bist_bm,

  output logic [31:0] read_data
);

  logic [8:0]  next_addr;
  logic        next_read;
  logic        next_write;
  logic        request;

  logic        mode_delay_q;
  logic        bist_enable_q;     // A_BIST_EN
  logic        bist_enable_last_q;
  logic        guard;
  logic        guard_q;

  logic [8:0]  addr_q;
  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [31:0] din_q;
  logic        macro_bist_men;
  logic [31:0] macro_dout;

  // PORT MUX
  always_comb begin
    if (map_select) begin
      next_addr  = map_addr;
      next_read  = map_read_enable;
      next_write = map_write_enable;
    end else begin
      next_addr  = lane_addr;
      next_read  = lane_read;
      next_write = 1'b0;
    end
  end

  assign request = next_read | next_write;

  // BIST ENABLE SEQUENCE
  // A_BIST_EN follows bist_mode two cycles late, and the guard covers the
  // cycle before, of and after the change at the pins. The macro allows no
  // access there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_delay_q       <= 1'b0;
      bist_enable_q      <= 1'b0;
      bist_enable_last_q <= 1'b0;
      guard_q            <= 1'b0;
    end else begin
      mode_delay_q       <= bist_mode;
      bist_enable_q      <= mode_delay_q;
      bist_enable_last_q <= bist_enable_q;
      guard_q            <= guard;
    end
  end

  assign guard = (bist_mode != mode_delay_q)
               | (mode_delay_q != bist_enable_q)
               | (bist_enable_q != bist_enable_last_q);

  assign macro_bist_men = bist_men & ~guard_q;

  // PIN REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_q <= '0;
      men_q  <= 1'b0;
      wen_q  <= 1'b0;
      ren_q  <= 1'b0;
    end else begin
      men_q <= request & ~guard;
      wen_q <= next_write & ~guard;
      ren_q <= next_read & ~guard;
      if (request) begin
        addr_q <= next_addr;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      din_q <= '0;
    end else if (next_write) begin
      din_q <= map_wdata;
    end
  end

  // MACRO
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (men_q),
    .A_WEN      (wen_q),
    .A_REN      (ren_q),
    .A_ADDR     (addr_q),
    .A_DIN      (din_q),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_dout),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_enable_q),
    .A_BIST_MEN (macro_bist_men),
    .A_BIST_WEN (bist_wen),
    .A_BIST_REN (bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN (bist_din),
    .A_BIST_BM  (bist_bm)
  );

  // READ DATA
  always_ff @(posedge clk) begin
    read_data <= macro_dout;
  end

  // CHECKS
  logic in_reset;

  assign in_reset = ~rst_n;

  a_quiet_at_bist_switch : assert property (
    @(posedge clk) disable iff (in_reset)
    $changed(bist_enable_q) |-> !(men_q | macro_bist_men)
  );

  a_quiet_before_bist_switch : assert property (
    @(posedge clk) disable iff (in_reset)
    $changed(bist_enable_q) |-> !$past(men_q | macro_bist_men)
  );

  a_quiet_after_bist_switch : assert property (
    @(posedge clk) disable iff (in_reset)
    $changed(bist_enable_q) |=> !(men_q | macro_bist_men)
  );

  a_no_request_in_guard : assert property (
    @(posedge clk) disable iff (in_reset)
    guard |-> !request
  );

endmodule
