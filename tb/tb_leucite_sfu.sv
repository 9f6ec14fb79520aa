`timescale 1ns/1ps

module tb_leucite_sfu;

  // SIZES AND TIMING
  localparam int  LANES        = 2;
  localparam int  SLOTS        = 16 / LANES;
  localparam int  FRAME        = 16 / LANES;
  localparam int  PAIRS_LANE   = SLOTS / 2;
  localparam int  MAP_NODE     = 2 + LANES;
  localparam int  RING_LATENCY = 3 + LANES;
  localparam int  LATENCY_GOAL = 32;
  localparam real RING_PERIOD  = 50.0;
  localparam real RING_PHASE   = 3.7;   // keeps ring edges off the core grid
  localparam real DRIVE_SKEW   = 1.0;
  localparam int  OPS_DEPTH    = 16384;
  localparam int  EXP_DEPTH    = 65536;

  // STATUS bits
  localparam int ST_IDLE        = 0;
  localparam int ST_OVERRUN     = 1;
  localparam int ST_COMMIT      = 2;
  localparam int ST_MAP         = 3;
  localparam int ST_REFUSED     = 4;
  localparam int ST_MAP_REFUSED = 5;
  localparam int ST_BIST        = 6;

  // CASE OPCODES
  localparam int OP_END        = 0;
  localparam int OP_RING       = 1;
  localparam int OP_COMMIT     = 2;
  localparam int OP_FRAME      = 3;
  localparam int OP_MAPW       = 4;
  localparam int OP_CORE_RESET = 5;
  localparam int OP_EARLY      = 6;
  localparam int OP_WAIT_IDLE  = 7;

  // DUT PORTS
  logic                 core_clk = 1'b0;
  logic                 ring_clk = 1'b0;
  logic                 core_rst_n = 1'b0;
  logic                 ring_rst_n = 1'b0;
  logic [767:0]         sns_data = '0;
  logic                 sns_strobe = 1'b0;
  logic [40*LANES-1:0]  fus_pos;
  logic [4*LANES-1:0]   fus_slot;
  logic [LANES-1:0]     fus_valid;
  logic [15:0]          fus_handover;
  logic [191:0]         act_in = '0;
  logic [191:0]         act_out;
  logic [47:0]          ring_in_data = '0;
  logic                 ring_in_valid = 1'b0;
  logic [47:0]          ring_out_data;
  logic                 ring_out_valid;
  logic                 bist_en = 1'b0;
  logic [1:0]           bist_sel = '0;
  logic                 bist_men = 1'b0;
  logic                 bist_wen = 1'b0;
  logic                 bist_ren = 1'b0;
  logic [8:0]           bist_addr = '0;
  logic [63:0]          bist_din = '0;
  logic [63:0]          bist_bm = '0;
  logic [63:0]          bist_dout;
  logic                 bist_ready;
  logic                 scan_mode = 1'b0;
  logic                 scan_en = 1'b0;
  logic [7:0]           scan_in = '0;
  logic [7:0]           scan_out;

  leucite_sfu dut (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .sns_data      (sns_data),
    .sns_strobe    (sns_strobe),
    .fus_pos       (fus_pos),
    .fus_slot      (fus_slot),
    .fus_valid     (fus_valid),
    .fus_handover  (fus_handover),
    .act_in        (act_in),
    .act_out       (act_out),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .bist_en       (bist_en),
    .bist_sel      (bist_sel),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bist_bm       (bist_bm),
    .bist_dout     (bist_dout),
    .bist_ready    (bist_ready),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN CONTROL
  string test_name = "workload";
  real   core_period = 8.51;
  int    errors = 0;
  real   watchdog_ns = 4.0e6;

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  task automatic fail(input string msg);
    errors++;
    if (errors <= 40) $display("BENCH FAIL at %0.2f ns: %s", $realtime, msg);
    if (errors == 5000) begin
      $display("BENCH FAIL too many errors, run stopped");
      finish_run();
    end
  endtask

  // CLOCKS
  bit core_clock_hold = 1'b0;           // parks core_clk low

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      if (!core_clock_hold || core_clk) core_clk = ~core_clk;
    end
  end

  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // WATCHDOG
  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns in test %s", watchdog_ns, test_name));
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // RESET TRACKING
  // A domain enters reset just after the first rising edge that sees its port
  // low and leaves it at the third rising edge after the port rises. The flags
  // below follow that rule so the monitors know which cycles must read as reset.
  // ---------------------------------------------------------------------------
  longint       core_cycle = 0;
  longint       ring_cycle = 0;
  bit           core_rst_sync = 1'b1;
  bit           ring_rst_sync = 1'b1;
  int           core_release = 0;
  int           ring_release = 0;
  bit           core_zero = 1'b1;       // core outputs must read as reset in this cycle
  bit           ring_zero = 1'b1;
  logic [191:0] act_expected = '0;
  real          ring_last_edge = 0.0;
  longint       core_reset_count = 0;
  longint       ring_reset_count = 0;

  always @(posedge core_clk) begin
    bit was_reset;
    core_cycle++;
    was_reset = core_rst_sync;
    if (core_rst_n !== 1'b1) begin
      if (!core_rst_sync) begin
        core_reset_count++;
        core_reset_entry();
      end
      core_rst_sync = 1'b1;
      core_release  = 0;
    end else if (core_rst_sync) begin
      core_release++;
      if (core_release == 3) core_rst_sync = 1'b0;
    end
    core_zero    = was_reset || core_rst_sync;
    act_expected = core_zero ? '0 : act_in;
  end

  always @(posedge ring_clk) begin
    bit was_reset;
    ring_cycle++;
    ring_last_edge = $realtime;
    was_reset = ring_rst_sync;
    if (ring_rst_n !== 1'b1) begin
      if (!ring_rst_sync) ring_reset_count++;
      ring_rst_sync = 1'b1;
      ring_release  = 0;
    end else if (ring_rst_sync) begin
      ring_release++;
      if (ring_release == 3) ring_rst_sync = 1'b0;
    end
    ring_zero = was_reset || ring_rst_sync;
  end

  // ---------------------------------------------------------------------------
  // STIMULUS HELPERS
  // ---------------------------------------------------------------------------
  bit hold_data = 1'b0;
  bit bist_junk = 1'b0;

  function automatic logic [767:0] random_768();
    logic [767:0] v;
    for (int k = 0; k < 24; k++) v[32*k +: 32] = $urandom;
    return v;
  endfunction

  function automatic logic [63:0] random_64();
    return {$urandom, $urandom};
  endfunction

  real last_core_negedge = 0.0;
  always @(negedge core_clk) last_core_negedge = $realtime;

  // free-running inputs
  always @(negedge core_clk) begin
    #(DRIVE_SKEW / 2.0);
    for (int k = 0; k < 6; k++) act_in[32*k +: 32] = $urandom;
    if (!hold_data) sns_data = random_768();
    if (bist_junk) begin
      bist_sel  = 2'($urandom);
      bist_men  = 1'($urandom);
      bist_wen  = 1'($urandom);
      bist_ren  = 1'($urandom);
      bist_addr = 9'($urandom);
      bist_din  = random_64();
      bist_bm   = random_64();
    end
  end

  task automatic core_wait(input int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
      #(DRIVE_SKEW);
    end
  endtask

  task automatic ring_sync();
    @(negedge ring_clk);
    #(DRIVE_SKEW);
  endtask

  task automatic ring_wait(input int cycles);
    repeat (cycles) ring_sync();
  endtask

  // ---------------------------------------------------------------------------
  // REFERENCE MODEL
  // ---------------------------------------------------------------------------
  logic [31:0] shadow_reg [0:3][0:31];     // nodes 0 to 3 as the bench wrote them
  logic [31:0] staged_reg [0:3][0:31];     // snapshot taken with the COMMIT write
  logic [31:0] active_reg [0:3][0:31];
  logic [63:0] map_grating [0:LANES-1][0:511];
  logic [31:0] map_mirror  [0:LANES-1][0:511];

  bit     m_hist [0:15];
  int     m_last_tag [0:15];
  longint m_last_out [0:15];
  longint m_prev [0:15];
  longint m_offset [0:15];
  longint m_weight [0:15];
  int     m_ramp_k [0:15];
  longint m_state [0:7];
  longint m_q_last [0:7];
  longint m_q_prev [0:7];
  bit     m_reseed_last [0:7];
  longint m_last_accept = -100;
  bit     m_overrun = 1'b0;
  bit     m_bist = 1'b0;
  bit     m_commit_pending = 1'b0;
  real    m_commit_edge = 1.0e30;

  function automatic longint sext(input logic [63:0] v, input int width);
    longint t;
    t = longint'(v << (64 - width));
    return t >>> (64 - width);
  endfunction

  function automatic longint rnd(input longint v, input int n);
    if (n == 0) return v;
    return (v + (longint'(1) <<< (n - 1))) >>> n;
  endfunction

  function automatic longint sat(input longint v, input int width);
    longint top, bottom;
    top    = (longint'(1) <<< (width - 1)) - 1;
    bottom = -(longint'(1) <<< (width - 1));
    if (v > top) return top;
    if (v < bottom) return bottom;
    return v;
  endfunction

  function automatic longint lerp(input longint p, input longint q, input longint f);
    return p + rnd((q - p) * f, 8);
  endfunction

  function automatic logic [31:0] reg_mask(input int node, input int addr);
    case (node)
      0: return (addr == 0) ? 32'h3 : 32'h0;
      1: return (addr == 0) ? 32'hFFFF_FFFF : (addr == 1) ? 32'h00FF_FFFF : 32'h0;
      2, 3: begin
        if (addr < 16) return addr[0] ? 32'h07FF_FFFF : 32'h0FFF_FFFF;
        if (addr < 24) return 32'h0003_FFFF;
        return 32'h0;
      end
      MAP_NODE: begin
        if (addr == 0) return 32'h0003_11FF;
        if (addr == 1 || addr == 2) return 32'hFFFF_FFFF;
        return 32'h0;
      end
      default: return 32'h0;
    endcase
  endfunction

  function automatic void exchange(input logic [55:0] route, input int col, input int row,
                               input int a, input int b, output int out0, output int out1);
    if (route[8*col + row]) begin
      out0 = b;
      out1 = a;
    end else begin
      out0 = a;
      out1 = b;
    end
  endfunction

  function automatic void benes4(input logic [55:0] route, input int w [4], input int cf,
                                 input int cl, input int rb, output int o [4]);
    int up [2], lo [2], up_o [2], lo_o [2];
    for (int i = 0; i < 2; i++) exchange(route, cf, rb + i, w[2*i], w[2*i+1], up[i], lo[i]);
    exchange(route, cf + 1, rb, up[0], up[1], up_o[0], up_o[1]);
    exchange(route, cf + 1, rb + 1, lo[0], lo[1], lo_o[0], lo_o[1]);
    for (int i = 0; i < 2; i++) exchange(route, cl, rb + i, up_o[i], lo_o[i], o[2*i], o[2*i+1]);
  endfunction

  function automatic void benes8(input logic [55:0] route, input int w [8], input int cf,
                                 input int cl, input int rb, output int o [8]);
    int up [4], lo [4], up_o [4], lo_o [4];
    for (int i = 0; i < 4; i++) exchange(route, cf, rb + i, w[2*i], w[2*i+1], up[i], lo[i]);
    benes4(route, up, cf + 1, cl - 1, rb, up_o);
    benes4(route, lo, cf + 1, cl - 1, rb + 2, lo_o);
    for (int i = 0; i < 4; i++) exchange(route, cl, rb + i, up_o[i], lo_o[i], o[2*i], o[2*i+1]);
  endfunction

  function automatic void benes16(input logic [55:0] route, output int slot_channel [16]);
    int w [16], up [8], lo [8], up_o [8], lo_o [8];
    for (int i = 0; i < 16; i++) w[i] = i;
    for (int i = 0; i < 8; i++) exchange(route, 0, i, w[2*i], w[2*i+1], up[i], lo[i]);
    benes8(route, up, 1, 5, 0, up_o);
    benes8(route, lo, 1, 5, 4, lo_o);
    for (int i = 0; i < 8; i++) exchange(route, 6, i, up_o[i], lo_o[i], slot_channel[2*i], slot_channel[2*i+1]);
  endfunction

  function automatic void map_index(input longint z, input int shift, input int field,
                                    output longint index, output longint frac);
    int     lg;
    longint n, t;
    lg    = (field > 9) ? 9 : field;
    n     = longint'(1) <<< lg;
    t     = z >>> shift;
    index = (t >>> 8) + (n >>> 1);
    frac  = t & 255;
    if (index < 0) begin
      index = 0;
      frac  = 0;
    end
    if (index > n - 1) begin
      index = n - 1;
      frac  = 255;
    end
  endfunction

  function automatic logic [55:0] active_route();
    return {active_reg[1][1][23:0], active_reg[1][0]};
  endfunction

  function automatic void model_core_reset();
    for (int n = 0; n < 4; n++)
      for (int a = 0; a < 32; a++) active_reg[n][a] = '0;
    for (int s = 0; s < 16; s++) begin
      m_hist[s]   = 1'b0;
      m_weight[s] = 0;
      m_offset[s] = 0;
    end
    for (int p = 0; p < 8; p++) begin
      m_q_last[p] = 0;
      m_q_prev[p] = 0;
      m_reseed_last[p] = 1'b1;
    end
    m_last_accept    = -100;
    m_overrun        = 1'b0;
    m_bist           = 1'b0;
    m_commit_pending = 1'b0;
  endfunction

  function automatic void model_apply_commit();
    bit old_run, new_run;
    old_run = active_reg[0][0][0];
    new_run = staged_reg[0][0][0];
    for (int n = 0; n < 4; n++)
      for (int a = 0; a < 32; a++) active_reg[n][a] = staged_reg[n][a];
    if (!old_run && new_run) begin
      for (int s = 0; s < 16; s++) begin
        m_hist[s]   = 1'b0;
        m_weight[s] = 0;
      end
      m_last_accept = -100;
    end
    if (staged_reg[0][0][1]) m_overrun = 1'b0;
    m_commit_pending = 1'b0;
  endfunction

  function automatic void model_stage_commit();
    for (int n = 0; n < 4; n++)
      for (int a = 0; a < 32; a++) staged_reg[n][a] = shadow_reg[n][a];
    m_commit_pending = 1'b1;
    m_commit_edge    = 1.0e30;
  endfunction

  // One frame of the lane arithmetic with the active settings
  function automatic void model_frame(input logic [767:0] data, output longint result [16],
                                      output bit flag [16]);
    int     chan [16];
    longint pos [16], tau [16], x [16], xc [16], y [16];
    bit     change [16], pair_change [8], reseed [8];
    benes16(active_route(), chan);
    for (int s = 0; s < 16; s++) begin
      pos[s] = sext(64'(data[48*chan[s] +: 40]), 40);
      tau[s] = longint'(data[48*chan[s] + 40 +: 8]);
    end

    // delay and map corrections
    for (int s = 0; s < 16; s++) begin
      int          lane, i;
      logic [31:0] grating, mirror;
      longint      prev, v, iu, fu, iv, fv, im, fm, gaddr, maddr, a, b, gc, mc;
      logic [63:0] gword;
      logic [31:0] mword;
      bit          same;
      lane    = s / SLOTS;
      i       = s % SLOTS;
      grating = active_reg[2 + lane][2*i];
      mirror  = active_reg[2 + lane][2*i + 1];
      same    = m_hist[s] && (m_last_tag[s] == chan[s]);
      prev    = same ? m_prev[s] : pos[s];
      x[s]    = pos[s] + rnd((pos[s] - prev) * tau[s], 8);
      v       = pos[int'(mirror[7:4])];
      map_index(x[s], int'(grating[9:5]), int'(grating[17:14]), iu, fu);
      map_index(v, int'(grating[4:0]), int'(grating[13:10]), iv, fv);
      map_index(v, int'(mirror[12:8]), int'(mirror[16:13]), im, fm);
      gaddr = (longint'(grating[26:18]) | (iv <<< ((grating[17:14] > 9) ? 9 : int'(grating[17:14]))) | iu) & 511;
      maddr = (longint'(mirror[25:17]) | im) & 511;
      gword = map_grating[lane][gaddr];
      mword = map_mirror[lane][maddr];
      a  = lerp(sext(64'(gword[15:0]), 16), sext(64'(gword[31:16]), 16), fu);
      b  = lerp(sext(64'(gword[47:32]), 16), sext(64'(gword[63:48]), 16), fu);
      gc = lerp(a, b, fv);
      mc = lerp(sext(64'(mword[15:0]), 16), sext(64'(mword[31:16]), 16), fm);
      xc[s] = x[s] + (grating[27] ? gc : 0) + (mirror[26] ? mc : 0);
      change[s] = m_hist[s] && (m_last_tag[s] != chan[s]);
    end

    // drift, filter and ratio per pair
    for (int p = 0; p < 8; p++) begin
      int     lane, j;
      longint r, xd, d, alpha, gain, q, mag;
      lane  = p / PAIRS_LANE;
      j     = p % PAIRS_LANE;
      alpha = longint'(active_reg[2 + lane][16 + 2*j][17:0]);
      gain  = sext(64'(active_reg[2 + lane][17 + 2*j][17:0]), 18);
      pair_change[p] = change[2*p] || change[2*p+1];
      reseed[p] = pair_change[p] || !m_hist[2*p] || !m_hist[2*p+1];
      r   = (reseed[p] || m_reseed_last[p]) ? 0 : m_q_prev[p];
      mag = (xc[2*p] < 0) ? -xc[2*p] : xc[2*p];
      xd  = xc[2*p] + rnd(mag * r, 30);
      y[2*p] = xd;
      d = sat(xd - xc[2*p+1], 24);
      if (reseed[p]) m_state[p] = d <<< 18;
      else m_state[p] = m_state[p] + rnd(alpha * ((d <<< 18) - m_state[p]), 18);
      y[2*p+1] = xc[2*p+1] + rnd(m_state[p], 18);
      q = sat(rnd(gain * rnd(m_state[p], 18), 12), 18);
      m_q_prev[p] = m_q_last[p];
      m_q_last[p] = q;
      m_reseed_last[p] = reseed[p];
    end

    // handover and slot state
    for (int s = 0; s < 16; s++) begin
      int          lane, i;
      logic [31:0] mirror;
      lane   = s / SLOTS;
      i      = s % SLOTS;
      mirror = active_reg[2 + lane][2*i + 1];
      if (pair_change[s / 2]) begin
        m_offset[s] = m_last_out[s] - y[s];
        m_ramp_k[s] = int'(mirror[3:0]);
        m_weight[s] = longint'(1) <<< mirror[3:0];
      end
      result[s] = sat(y[s] + rnd(m_offset[s] * m_weight[s], m_ramp_k[s]), 40);
      flag[s]   = (m_weight[s] != 0);
      if (m_weight[s] > 0) m_weight[s]--;
      m_last_out[s] = result[s];
      m_last_tag[s] = chan[s];
      m_hist[s]     = 1'b1;
      m_prev[s]     = pos[s];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // OUTPUT MONITOR
  // ---------------------------------------------------------------------------
  typedef struct {
    int         slot;
    logic [39:0] pos;
    bit         flag;
    longint     strobe_cycle;
    bit         full_rate;
    int         frame;
  } expect_t;

  expect_t     lane_q [LANES][$];
  bit          core_monitor_on = 1'b0;
  bit          ring_monitor_on = 1'b0;
  logic [15:0] handover_model = '0;
  int          burst_left = 0;
  int          latency_first = -1;
  int          latency_max = 0;
  longint      frames_seen = 0;
  longint      last_frame_out = -1;
  longint      sustained_cycles = 0;
  longint      sustained_frames = 0;
  int          act_errors = 0;

  typedef struct {
    longint      due;
    logic [63:0] data;
  } bist_read_t;

  bist_read_t  bist_q [$];
  bit          bist_check_on = 1'b0;
  logic [63:0] bist_dout_model = '0;

  function automatic void core_reset_entry();
    for (int l = 0; l < LANES; l++) lane_q[l].delete();
    handover_model = '0;
    burst_left     = 0;
    last_frame_out = -1;
    bist_q.delete();
    model_core_reset();
  endfunction

  function automatic int expected_pending();
    int n = 0;
    for (int l = 0; l < LANES; l++) n += lane_q[l].size();
    return n;
  endfunction

  task automatic monitor_core();
    expect_t e;
    // The RTL ties scan_out low and the stitched netlist drives it from the chain ends, so only its being known
    // is checked here.
    if ($isunknown(scan_out)) fail($sformatf("scan_out %b", scan_out));
    if (act_out !== act_expected) begin
      act_errors++;
      if (act_errors <= 5) fail($sformatf("act_out %h, expected %h", act_out, act_expected));
      else errors++;
    end
    if (core_zero) begin
      if (fus_valid !== '0 || fus_handover !== '0 || bist_ready !== 1'b0)
        fail($sformatf("core in reset but fus_valid %b fus_handover %h bist_ready %b",
                       fus_valid, fus_handover, bist_ready));
      handover_model = '0;
      return;
    end
    if ($isunknown(fus_valid) || $isunknown(fus_handover)) begin
      fail($sformatf("unknown fus_valid %b or fus_handover %h", fus_valid, fus_handover));
      return;
    end
    if (fus_valid == '1) begin
      for (int l = 0; l < LANES; l++) begin
        if (lane_q[l].size() == 0) begin
          fail($sformatf("lane %0d output slot %0d pos %h with no frame expected",
                         l, fus_slot[4*l +: 4], fus_pos[40*l +: 40]));
          continue;
        end
        e = lane_q[l].pop_front();
        if (fus_slot[4*l +: 4] !== 4'(e.slot) || fus_pos[40*l +: 40] !== e.pos)
          fail($sformatf("frame %0d lane %0d: slot %0d pos %h, expected slot %0d pos %h",
                         e.frame, l, fus_slot[4*l +: 4], fus_pos[40*l +: 40], e.slot, e.pos));
        handover_model[e.slot] = e.flag;
        if (l == 0 && (e.slot % SLOTS) == 0) begin
          int latency;
          if (burst_left != 0) fail("new frame started was_reset the previous one finished");
          burst_left = SLOTS;
          latency = int'(core_cycle - e.strobe_cycle);
          if (latency_first < 0) latency_first = latency;
          else if (latency != latency_first)
            fail($sformatf("latency %0d, earlier frames had %0d", latency, latency_first));
          if (latency + SLOTS - 1 > latency_max) latency_max = latency + SLOTS - 1;
          if (e.full_rate && last_frame_out >= 0) begin
            sustained_cycles += core_cycle - last_frame_out;
            sustained_frames++;
          end
          last_frame_out = core_cycle;
          frames_seen++;
        end
      end
      if (burst_left > 0) burst_left--;
    end else if (fus_valid != '0) begin
      fail($sformatf("lanes out of step: fus_valid %b", fus_valid));
    end else if (burst_left != 0) begin
      fail($sformatf("frame output interrupted with %0d slots left", burst_left));
      burst_left = 0;
    end
    if (fus_handover !== handover_model)
      fail($sformatf("fus_handover %h, expected %h", fus_handover, handover_model));
  endtask

  always @(negedge core_clk) begin
    if (core_monitor_on) monitor_core();
    if (bist_check_on) begin
      while (bist_q.size() > 0 && bist_q[0].due <= core_cycle) bist_dout_model = bist_q.pop_front().data;
      if (bist_dout !== bist_dout_model)
        fail($sformatf("bist_dout %h, expected %h", bist_dout, bist_dout_model));
    end
  end

  // ---------------------------------------------------------------------------
  // RING MASTER
  // ---------------------------------------------------------------------------
  typedef struct {
    longint      cycle;
    logic [47:0] word;
  } ring_item_t;

  ring_item_t  ring_rx [$];
  logic [47:0] tx_word [0:127];
  logic [47:0] rx_word [0:127];
  int          tx_count = 0;
  real         commit_write_edge = 0.0;
  real         word_edge [0:127];       // ring edge that takes each word of the last burst
  int          words_driven = 0;
  bit          flush_busy = 1'b0;

  always @(negedge ring_clk) begin
    if (ring_monitor_on) begin
      if ($isunknown(ring_out_valid)) fail("ring_out_valid unknown");
      else if (ring_zero && ring_out_valid) fail("ring_out_valid high while the ring is in reset");
      else if (ring_out_valid) begin
        if ($isunknown(ring_out_data)) fail($sformatf("ring_out_data unknown: %h", ring_out_data));
        ring_rx.push_back('{ring_cycle, ring_out_data});
      end
    end
  end

  function automatic logic [47:0] ring_word(input bit served, input int node, input bit write,
                                            input int addr, input logic [31:0] data);
    return {served, 3'(node), write, 11'(addr), data};
  endfunction

  function automatic bit is_commit_write(input logic [47:0] w);
    return !w[47] && w[46:44] == 3'd0 && w[43] && w[42:32] == 11'd1;
  endfunction

  task automatic ring_push(input int node, input bit write, input int addr, input logic [31:0] data);
    tx_word[tx_count] = ring_word(1'b0, node, write, addr, data);
    tx_count++;
  endtask

  task automatic ring_push_word(input logic [47:0] w);
    tx_word[tx_count] = w;
    tx_count++;
  endtask

  task automatic check_return(input logic [47:0] sent, input longint sent_cycle, input ring_item_t item);
    bit served;
    served = sent[47] || (int'(sent[46:44]) <= MAP_NODE);
    if (item.cycle != sent_cycle + RING_LATENCY)
      fail($sformatf("ring word %h back after %0d cycles, expected %0d",
                     sent, item.cycle - sent_cycle, RING_LATENCY));
    if (item.word[47] !== served || item.word[46:32] !== sent[46:32])
      fail($sformatf("ring word %h came back as %h", sent, item.word));
    else if ((sent[43] || sent[47] || !served) && item.word[31:0] !== sent[31:0])
      fail($sformatf("ring word %h changed its data: %h", sent, item.word));
  endtask

  // Drives the pushed words back to back
  task automatic ring_drive(output longint sent [0:127], output int n);
    logic [47:0] words [0:127];
    n = tx_count;
    for (int i = 0; i < n; i++) words[i] = tx_word[i];
    tx_count = 0;
    words_driven = 0;
    ring_sync();
    for (int i = 0; i < n; i++) begin
      word_edge[i] = $realtime - DRIVE_SKEW + RING_PERIOD / 2.0;
      if (is_commit_write(words[i])) begin
        commit_write_edge = word_edge[i];
        if (m_commit_pending) m_commit_edge = commit_write_edge;
      end
      ring_in_valid = 1'b1;
      ring_in_data  = words[i];
      sent[i]       = ring_cycle;
      words_driven  = i + 1;
      ring_sync();
    end
    ring_in_valid = 1'b0;
    ring_in_data  = {$urandom, 16'($urandom)};
  endtask

  // Sends the pushed words and collects every one of them
  task automatic ring_flush_body();
    longint      sent [0:127];
    logic [47:0] words [0:127];
    int          n;
    flush_busy = 1'b1;
    for (int i = 0; i < tx_count; i++) words[i] = tx_word[i];
    ring_drive(sent, n);
    for (int i = 0; i < n; i++) begin
      int waited = 0;
      while (ring_rx.size() == 0 && waited < 4 * RING_LATENCY) begin
        ring_sync();
        waited++;
      end
      if (ring_rx.size() == 0) begin
        fail($sformatf("ring word %h never came back", words[i]));
        rx_word[i] = 'x;
        continue;
      end
      check_return(words[i], sent[i], ring_rx[0]);
      rx_word[i] = ring_rx.pop_front().word;
    end
    flush_busy = 1'b0;
  endtask

  // Sends the pushed words without waiting for them, for words a reset will drop
  task automatic ring_send_raw_body();
    longint sent [0:127];
    int     n;
    flush_busy = 1'b1;
    ring_drive(sent, n);
    flush_busy = 1'b0;
  endtask

  // Every ring transfer runs in this one process; the tasks below only post
  // a job, because the simulator copies each task body into every caller.
  int          ring_job = 0;
  int          ring_job_done = 0;
  int          ring_job_kind = 0;
  int          poll_bit = 0;
  bit          poll_value = 1'b0;
  int          poll_limit = 0;
  logic [31:0] poll_status;

  initial forever begin
    wait (ring_job != ring_job_done);
    case (ring_job_kind)
      0: ring_flush_body();
      1: ring_send_raw_body();
      default: ring_poll_body();
    endcase
    ring_job_done++;
  end

  task automatic ring_job_start(input int kind);
    flush_busy    = 1'b1;
    words_driven  = 0;
    ring_job_kind = kind;
    ring_job++;
  endtask

  task automatic ring_flush();
    ring_job_start(0);
    wait (ring_job_done == ring_job);
  endtask

  // Returns once the first word is driven
  task automatic ring_flush_background();
    ring_job_start(0);
    wait (words_driven > 0);
  endtask

  task automatic ring_send_raw();
    ring_job_start(1);
    wait (ring_job_done == ring_job);
  endtask

  task automatic ring_send_raw_background();
    ring_job_start(1);
    wait (words_driven > 0);
  endtask

  task automatic wait_ring_free();
    if (flush_busy) wait (!flush_busy);
  endtask

  task automatic wait_until(input real t);
    while ($realtime < t) core_wait(1);
  endtask

  task automatic reg_write_body(input int node, input int addr, input logic [31:0] data);
    ring_push(node, 1'b1, addr, data);
    ring_flush();
  endtask

  task automatic reg_read_body(input int node, input int addr, output logic [31:0] data);
    ring_push(node, 1'b0, addr, $urandom);
    ring_flush();
    data = rx_word[0][31:0];
  endtask

  // Shadow write that the model follows
  task automatic cfg_push(input int node, input int addr, input logic [31:0] data);
    shadow_reg[node][addr] = data & reg_mask(node, addr);
    ring_push(node, 1'b1, addr, data);
  endtask

  task automatic check_status_word(input logic [31:0] status);
    if ($isunknown(status) || status[31:7] != '0)
      fail($sformatf("STATUS reads %h, unlisted bits set", status));
  endtask

  // Reads STATUS every ring cycle until the chosen bit has the chosen value.
  task automatic ring_poll(input int bit_index, input bit value, input int limit,
                           output logic [31:0] status);
    poll_bit   = bit_index;
    poll_value = value;
    poll_limit = limit;
    ring_job_start(2);
    wait (ring_job_done == ring_job);
    status = poll_status;
  endtask

  task automatic ring_poll_body();
    int          bit_index, limit;
    bit          value;
    logic [31:0] status;
    longint     sent [$];
    int         issued = 0;
    int         quiet = 0;
    bit         done = 1'b0;
    ring_item_t item;
    logic [47:0] w;
    bit_index = poll_bit;
    value     = poll_value;
    limit     = poll_limit;
    status = 'x;
    ring_sync();
    forever begin
      while (ring_rx.size() > 0) begin
        item = ring_rx.pop_front();
        quiet = 0;
        if (sent.size() == 0) begin
          fail($sformatf("unexpected ring word %h", item.word));
          continue;
        end
        check_return(ring_word(1'b0, 0, 1'b0, 2, '0), sent.pop_front(), '{item.cycle, {item.word[47:32], 32'h0}});
        check_status_word(item.word[31:0]);
        if (!done && item.word[bit_index] === value) begin
          done   = 1'b1;
          status = item.word[31:0];
        end
      end
      if (done && sent.size() == 0) break;
      if (!done && issued < limit) begin
        w = ring_word(1'b0, 0, 1'b0, 2, $urandom);
        ring_in_valid = 1'b1;
        ring_in_data  = w;
        sent.push_back(ring_cycle);
        issued++;
      end else begin
        ring_in_valid = 1'b0;
        if (sent.size() == 0) begin
          fail($sformatf("STATUS bit %0d never read %0b in %0d reads", bit_index, value, limit));
          break;
        end
        quiet++;
        if (quiet > 4 * RING_LATENCY) begin
          fail("STATUS reads stopped coming back");
          break;
        end
      end
      ring_sync();
    end
    ring_in_valid = 1'b0;
    poll_status   = status;
    flush_busy    = 1'b0;
  endtask

  task automatic status_read_body(output logic [31:0] status);
    reg_read_body(0, 2, status);
    check_status_word(status);
  endtask

  task automatic write_all_config_body();
    cfg_push(0, 0, shadow_reg[0][0]);
    cfg_push(1, 0, shadow_reg[1][0]);
    cfg_push(1, 1, shadow_reg[1][1]);
    for (int l = 0; l < LANES; l++)
      for (int a = 0; a < 24; a++) cfg_push(2 + l, a, shadow_reg[2 + l][a]);
    ring_flush();
  endtask

  // Starts a commit and waits for it. Strobes may go on meanwhile: the model
  // takes the new settings with the first strobe after the COMMIT edge, or at
  // the end if none came.
  task automatic commit_run_body(input bit expect_clean);
    logic [31:0] status;
    model_stage_commit();
    ring_push(0, 1'b1, 1, $urandom);
    ring_push(0, 1'b0, 2, $urandom);
    ring_flush();
    if (rx_word[1][ST_COMMIT] !== 1'b1) fail($sformatf("STATUS %h right after COMMIT", rx_word[1][31:0]));
    ring_poll(ST_COMMIT, 1'b0, 400, status);
    if (m_commit_pending) model_apply_commit();
    if (expect_clean && (status[ST_REFUSED] || status[ST_MAP_REFUSED]))
      fail($sformatf("STATUS %h after commit shows a refusal", status));
  endtask

  task automatic wait_status_body(input int bit_index, input bit value);
    logic [31:0] status;
    ring_poll(bit_index, value, 200, status);
  endtask

  task automatic map_addr_push(input int lane, input bit mirror, input int word);
    ring_push(MAP_NODE, 1'b1, 0, (32'(lane) << 16) | (32'(mirror) << 12) | 32'(word));
  endtask

  task automatic map_write_body(input int lane, input bit mirror, input int word, input logic [63:0] data,
                           output logic [31:0] status);
    map_addr_push(lane, mirror, word);
    ring_push(MAP_NODE, 1'b1, 1, data[31:0]);
    ring_push(MAP_NODE, 1'b1, 2, data[63:32]);
    ring_push(MAP_NODE, 1'b1, 3, 32'd1);
    ring_flush();
    ring_poll(ST_MAP, 1'b0, 400, status);
  endtask

  task automatic map_read_body(input int lane, input bit mirror, input int word, output logic [63:0] data,
                          output logic [31:0] status);
    map_addr_push(lane, mirror, word);
    ring_push(MAP_NODE, 1'b1, 3, 32'd2);
    ring_flush();
    ring_poll(ST_MAP, 1'b0, 400, status);
    ring_push(MAP_NODE, 1'b0, 4, $urandom);
    ring_push(MAP_NODE, 1'b0, 5, $urandom);
    ring_flush();
    data = {rx_word[1][31:0], rx_word[0][31:0]};
  endtask

  function automatic logic [63:0] map_model(input int lane, input bit mirror, input int word);
    return mirror ? {32'h0, map_mirror[lane][word]} : map_grating[lane][word];
  endfunction

  task automatic check_map_ring_body(input int lane, input bit mirror, input int word, input string what);
    logic [63:0] data;
    logic [31:0] status;
    map_read_body(lane, mirror, word, data, status);
    if (status[ST_MAP_REFUSED]) fail($sformatf("%s: map read refused, STATUS %h", what, status));
    if (data[31:0] !== map_model(lane, mirror, word)[31:0] ||
        (!mirror && data[63:32] !== map_model(lane, mirror, word)[63:32]))
      fail($sformatf("%s: lane %0d %s word %0d reads %h, expected %h", what, lane,
                     mirror ? "mirror" : "grating", word, data, map_model(lane, mirror, word)));
  endtask

  // ---------------------------------------------------------------------------
  // FRAME DRIVER
  // ---------------------------------------------------------------------------
  longint last_strobe_cycle = -100;
  bit     traffic_guard = 1'b1;
  longint stage_position = 64'sd3_000_000_000;
  longint channel_offset [16];

  function automatic logic [767:0] traffic_data();
    logic [767:0] data;
    stage_position += longint'($urandom_range(0, 4000)) - 2000;
    for (int c = 0; c < 16; c++) begin
      longint p;
      p = stage_position + channel_offset[c] + longint'($urandom_range(0, 255)) - 128;
      data[48*c +: 40]      = p[39:0];
      data[48*c + 40 +: 8]  = 8'($urandom);
    end
    return data;
  endfunction

  // True when a strobe driven now would be sampled too close to a COMMIT edge
  function automatic bit in_commit_window();
    real strobe_edge;
    if (!m_commit_pending) return 1'b0;
    if (m_commit_edge > 1.0e29) return 1'b1;
    strobe_edge = $realtime - DRIVE_SKEW + core_period / 2.0;
    return strobe_edge > m_commit_edge - core_period && strobe_edge < m_commit_edge + 6.0 * core_period + 0.1;
  endfunction

  task automatic wait_strobe_slot(input int gap);
    if (core_cycle - last_strobe_cycle < gap) core_wait(int'(gap - (core_cycle - last_strobe_cycle)));
    while (traffic_guard && in_commit_window()) core_wait(1);
  endtask

  // Every strobe runs in this one process, for the same reason as the ring jobs
  int           strobe_job = 0;
  int           strobe_job_done = 0;
  int           frames_queued = 0;
  int           strobe_mode = 0;        // 0 plain, 1 checked against the model, 2 from a case
  logic [767:0] strobe_request;
  int           strobe_exp_base = 0;
  int           strobe_pc = 0;
  bit           strobe_accepted = 1'b0;
  bit           strobe_full_rate = 1'b0;
  logic [47:0]  exps [0:EXP_DEPTH-1];
  bit           crosscheck = 1'b0;

  initial forever begin
    wait (strobe_job != strobe_job_done);
    strobe_body();
    strobe_job_done++;
  end

  // Drives one strobe in the current cycle and queues what it must produce
  task automatic strobe_body();
    real          strobe_edge;
    bit           carrier, accepted, full_rate;
    longint       cycle;
    longint       result [16];
    bit           flag [16];
    logic [767:0] data;
    data        = strobe_request;
    // A caller that last waited on ring_clk is off the core grid, and a strobe driven from there can miss every
    // rising edge, so it moves to the next falling edge of core_clk.
    if ($realtime - last_core_negedge > DRIVE_SKEW + 0.01 || $realtime - last_core_negedge < DRIVE_SKEW - 0.01) begin
      core_wait(1);
    end
    cycle       = core_cycle;
    strobe_edge = $realtime - DRIVE_SKEW + core_period / 2.0;
    carrier     = m_commit_pending && strobe_edge > m_commit_edge;
    accepted    = 1'b0;
    full_rate   = 1'b0;
    if (core_rst_sync || core_rst_n !== 1'b1 || m_bist || !active_reg[0][0][0]) begin
      accepted = 1'b0;
    end else if (core_cycle - m_last_accept < FRAME) begin
      m_overrun = 1'b1;
    end else begin
      accepted  = 1'b1;
      full_rate = (core_cycle - m_last_accept == FRAME);
      if (carrier) model_apply_commit();
      m_last_accept = core_cycle;
    end
    if (accepted && strobe_mode != 0) begin
      model_frame(data, result, flag);
      for (int s = 0; s < 16; s++) begin
        logic [47:0] line;
        line = {3'b000, flag[s], 4'(s), result[s][39:0]};
        if (strobe_mode == 2) begin
          line = exps[strobe_exp_base + s];
          if (line[47:45] != 3'b000 || int'(line[43:40]) != s)
            fail($sformatf("case op %0d: expected line %0d is malformed: %h", strobe_pc, strobe_exp_base + s, line));
          else if (crosscheck && (line[39:0] !== result[s][39:0] || line[44] !== flag[s]))
            fail($sformatf("crosscheck op %0d slot %0d: case %h flag %0b, bench model %h flag %0b",
                           strobe_pc, s, line[39:0], line[44], result[s][39:0], flag[s]));
        end
        lane_q[s / SLOTS].push_back('{s, line[39:0], line[44], cycle, full_rate, frames_queued});
      end
    end
    if (accepted) frames_queued++;
    strobe_accepted  = accepted;
    strobe_full_rate = full_rate;
    last_strobe_cycle = core_cycle;
    sns_strobe = 1'b1;
    sns_data   = data;
    hold_data  = 1'b1;
    core_wait(1);
    sns_strobe = 1'b0;
    hold_data  = 1'b0;
    sns_data   = random_768();
  endtask

  task automatic strobe_run(input logic [767:0] data, input int mode);
    strobe_request = data;
    strobe_mode    = mode;
    strobe_job++;
    wait (strobe_job_done == strobe_job);
  endtask

  task automatic strobe(input logic [767:0] data, output bit accepted, output bit full_rate);
    strobe_run(data, 0);
    accepted  = strobe_accepted;
    full_rate = strobe_full_rate;
  endtask

  task automatic model_strobe(input logic [767:0] data);
    strobe_run(data, 1);
  endtask

  task automatic traffic_body(input int frames, input int gap);
    repeat (frames) begin
      wait_strobe_slot(gap);
      model_strobe(traffic_data());
    end
  endtask

  task automatic drain_body();
    int waited = 0;
    while ((expected_pending() != 0 || burst_left != 0) && waited < 200) begin
      core_wait(1);
      waited++;
    end
    if (expected_pending() != 0)
      fail($sformatf("%0d expected outputs never appeared", expected_pending()));
    core_wait(2);
  endtask

  // ---------------------------------------------------------------------------
  // RESETS AND SET-UP
  // ---------------------------------------------------------------------------
  task automatic core_reset_pulse(input int cycles);
    core_rst_n = 1'b0;
    core_wait(cycles);
    core_rst_n = 1'b1;
    core_wait(4);
  endtask

  task automatic ring_reset_pulse(input int cycles);
    ring_rst_n = 1'b0;
    ring_wait(cycles);
    ring_rst_n = 1'b1;
    ring_wait(4);
  endtask

  // Waits until the ring takes requests again after a ring reset
  task automatic ring_settle_body();
    wait_status_body(ST_COMMIT, 1'b0);
    wait_status_body(ST_MAP, 1'b0);
  endtask

  task automatic start_unit();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    repeat (3) @(posedge core_clk);
    #(DRIVE_SKEW);
    core_monitor_on = 1'b1;
    repeat (3) @(posedge ring_clk);
    #(DRIVE_SKEW);
    ring_monitor_on = 1'b1;
    core_wait(1);
    core_rst_n = 1'b1;
    ring_sync();
    ring_rst_n = 1'b1;
    ring_wait(4);
    ring_settle();
  endtask

  // Settings without map corrections, so unwritten map words never matter
  task automatic random_settings_body(input bit run, input int k_max, input bit maps);
    shadow_reg[0][0] = {30'h0, 1'b0, run};
    shadow_reg[1][0] = $urandom;
    shadow_reg[1][1] = $urandom & 32'hFF_FFFF;
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < SLOTS; i++) begin
        logic [31:0] grating, mirror;
        grating = $urandom & 32'h07FF_FFFF;
        mirror  = $urandom & 32'h03FF_FFF0;
        mirror[3:0] = 4'($urandom_range(0, k_max));
        if (maps) begin
          grating[27] = 1'($urandom);
          mirror[26]  = 1'($urandom);
          grating[9:5] = 5'($urandom_range(10, 24));
          grating[4:0] = 5'($urandom_range(10, 24));
          mirror[12:8] = 5'($urandom_range(10, 24));
        end
        shadow_reg[2 + l][2*i]     = grating;
        shadow_reg[2 + l][2*i + 1] = mirror;
      end
      for (int j = 0; j < PAIRS_LANE; j++) begin
        logic [17:0] gain;
        shadow_reg[2 + l][16 + 2*j] = $urandom & 32'h3_FFFF;
        gain = 18'(-$urandom_range(0, 4000));
        shadow_reg[2 + l][17 + 2*j] = {14'h0, gain};
      end
    end
  endtask

  task automatic bring_up(input bit maps);
    random_settings(1'b1, 3, maps);
    write_all_config();
    commit_run(1'b1);
  endtask


  // ---------------------------------------------------------------------------
  // SERVICES
  // Composite operations run in two long-lived processes, one per clock domain,
  // and the tasks below only post a request. The simulator copies every task
  // body into each caller, and without this the bench grew past what the C++
  // compiler handles in reasonable time.
  // ---------------------------------------------------------------------------
  int          ring_service_job = 0;
  int          ring_service_done = 0;
  int          ring_service_op = 0;
  int          core_service_job = 0;
  int          core_service_done = 0;
  int          core_service_op = 0;
  int          arg_lane, arg_word, arg_node, arg_addr, arg_bit, arg_k_max;
  int          arg_frames, arg_gap;
  bit          arg_flag, arg_mirror, arg_run, arg_maps;
  logic [63:0] arg_data;
  logic [31:0] result_status;
  logic [63:0] result_data;
  string       arg_text;

  initial forever begin
    wait (ring_service_job != ring_service_done);
    case (ring_service_op)
      0: commit_run_body(arg_flag);
      1: write_all_config_body();
      2: map_write_body(arg_lane, arg_mirror, arg_word, arg_data, result_status);
      3: map_read_body(arg_lane, arg_mirror, arg_word, result_data, result_status);
      4: check_map_ring_body(arg_lane, arg_mirror, arg_word, arg_text);
      5: reg_read_body(arg_node, arg_addr, result_status);
      6: reg_write_body(arg_node, arg_addr, arg_data[31:0]);
      7: status_read_body(result_status);
      8: wait_status_body(arg_bit, arg_flag);
      9: random_settings_body(arg_run, arg_k_max, arg_maps);
      default: ring_settle_body();
    endcase
    ring_service_done++;
  end

  initial forever begin
    wait (core_service_job != core_service_done);
    case (core_service_op)
      0: traffic_body(arg_frames, arg_gap);
      default: drain_body();
    endcase
    core_service_done++;
  end

  task automatic ring_service(input int op);
    ring_service_op = op;
    ring_service_job++;
    wait (ring_service_done == ring_service_job);
  endtask

  task automatic core_service(input int op);
    core_service_op = op;
    core_service_job++;
    wait (core_service_done == core_service_job);
  endtask

  task automatic commit_run(input bit expect_clean);
    arg_flag = expect_clean;
    ring_service(0);
  endtask

  task automatic write_all_config();
    ring_service(1);
  endtask

  task automatic map_write(input int lane, input bit mirror, input int word, input logic [63:0] data,
                           output logic [31:0] status);
    arg_lane   = lane;
    arg_mirror = mirror;
    arg_word   = word;
    arg_data   = data;
    ring_service(2);
    status = result_status;
  endtask

  task automatic map_read(input int lane, input bit mirror, input int word, output logic [63:0] data,
                          output logic [31:0] status);
    arg_lane   = lane;
    arg_mirror = mirror;
    arg_word   = word;
    ring_service(3);
    data   = result_data;
    status = result_status;
  endtask

  task automatic check_map_ring(input int lane, input bit mirror, input int word, input string what);
    arg_lane   = lane;
    arg_mirror = mirror;
    arg_word   = word;
    arg_text   = what;
    ring_service(4);
  endtask

  task automatic reg_read(input int node, input int addr, output logic [31:0] data);
    arg_node = node;
    arg_addr = addr;
    ring_service(5);
    data = result_status;
  endtask

  task automatic reg_write(input int node, input int addr, input logic [31:0] data);
    arg_node = node;
    arg_addr = addr;
    arg_data = {32'h0, data};
    ring_service(6);
  endtask

  task automatic status_read(output logic [31:0] status);
    ring_service(7);
    status = result_status;
  endtask

  task automatic wait_status(input int bit_index, input bit value);
    arg_bit  = bit_index;
    arg_flag = value;
    ring_service(8);
  endtask

  task automatic random_settings(input bit run, input int k_max, input bit maps);
    arg_run   = run;
    arg_k_max = k_max;
    arg_maps  = maps;
    ring_service(9);
  endtask

  task automatic ring_settle();
    ring_service(10);
  endtask

  task automatic traffic(input int frames, input int gap);
    arg_frames = frames;
    arg_gap    = gap;
    core_service(0);
  endtask

  task automatic drain();
    core_service(1);
  endtask

  // ---------------------------------------------------------------------------
  // CASE PLAYER
  // ---------------------------------------------------------------------------
  logic [831:0] ops [0:OPS_DEPTH-1];
  bit           commit_busy = 1'b0;

  task automatic commit_background(input bit keep_strobing);
    commit_busy = 1'b1;
    fork
      begin
        commit_run(1'b1);
        commit_busy = 1'b0;
      end
    join_none
    if (!keep_strobing) wait (!commit_busy);
  endtask

  task automatic wait_commit_done();
    if (commit_busy) wait (!commit_busy);
  endtask

  function automatic void decode_ring_op(input logic [47:0] w);
    int node, addr;
    node = int'(w[46:44]);
    addr = int'(w[42:32]);
    if (w[47] || !w[43]) return;
    if (node <= 3 && addr < 32) shadow_reg[node][addr] = w[31:0] & reg_mask(node, addr);
  endfunction

  task automatic case_frame(input logic [767:0] data, input int exp_base, input int gap, input int pc);
    // The case expects a commit to land on this frame, so the strobe waits until 6 cycles after the COMMIT edge.
    if (commit_busy && !m_commit_pending) begin
      wait (m_commit_pending || !commit_busy);
    end
    if (commit_busy && m_commit_pending) begin
      wait (m_commit_edge < 1.0e29 || !m_commit_pending);
      if (m_commit_pending) wait_until(m_commit_edge + 6.0 * core_period);
    end
    wait_strobe_slot(gap);
    strobe_exp_base = exp_base;
    strobe_pc       = pc;
    strobe_run(data, 2);
    if (!strobe_accepted) fail($sformatf("case op %0d: the bench model would not accept this frame", pc));
  endtask

  task automatic play_case(input string name);
    string       ops_file, exp_file;
    int          fd, pc, exp_index, frames;
    logic [3:0]  op;
    logic [27:0] arg;
    logic [31:0] status;
    ops_file = {"tests/cases/", name, ".ops.hex"};
    exp_file = {"tests/cases/", name, ".exp.hex"};
    fd = $fopen(ops_file, "r");
    if (fd == 0) begin
      fail($sformatf("case file %s is missing", ops_file));
      return;
    end
    $fclose(fd);
    fd = $fopen(exp_file, "r");
    if (fd == 0) begin
      fail($sformatf("case file %s is missing", exp_file));
      return;
    end
    $fclose(fd);
    for (int i = 0; i < OPS_DEPTH; i++) ops[i] = {4'hF, 828'h0};
    for (int i = 0; i < EXP_DEPTH; i++) exps[i] = '1;
    $readmemh(ops_file, ops);
    $readmemh(exp_file, exps);
    $display("case %s", name);

    exp_index = 0;
    frames    = 0;
    pc        = 0;
    forever begin
      if (pc >= OPS_DEPTH) begin
        fail($sformatf("case %s has no END", name));
        break;
      end
      op  = ops[pc][831:828];
      arg = ops[pc][827:800];
      if (int'(op) != OP_FRAME && int'(op) != OP_EARLY) wait_commit_done();
      case (int'(op))
        OP_END: break;

        OP_RING: begin
          while (int'(ops[pc][831:828]) == OP_RING && tx_count < 32) begin
            decode_ring_op(ops[pc][47:0]);
            ring_push_word(ops[pc][47:0]);
            pc++;
          end
          pc--;
          ring_flush();
        end

        OP_COMMIT: commit_background(arg[0]);

        OP_FRAME: begin
          case_frame(ops[pc][767:0], exp_index, (arg < FRAME) ? FRAME : int'(arg), pc);
          exp_index += 16;
          frames++;
        end

        OP_MAPW: begin
          int lane, word;
          bit mirror;
          lane   = int'(arg[17:16]);
          mirror = arg[12];
          word   = int'(arg[8:0]);
          ring_push(MAP_NODE, 1'b1, 0, 32'(arg[17:0]));
          ring_push(MAP_NODE, 1'b1, 1, ops[pc][31:0]);
          ring_push(MAP_NODE, 1'b1, 2, ops[pc][63:32]);
          ring_push(MAP_NODE, 1'b1, 3, 32'd1);
          ring_flush();
          ring_poll(ST_MAP, 1'b0, 400, status);
          if (status[ST_MAP_REFUSED] || status[ST_REFUSED])
            fail($sformatf("case op %0d: map write refused, STATUS %h", pc, status));
          if (lane < LANES) begin
            if (mirror) map_mirror[lane][word] = ops[pc][31:0];
            else map_grating[lane][word] = ops[pc][63:0];
          end
        end

        OP_CORE_RESET: begin
          drain();
          core_reset_pulse((arg < 2) ? 2 : int'(arg));
        end

        OP_EARLY: begin
          bit accepted, full_rate;
          if (arg < 1 || arg >= FRAME) fail($sformatf("case op %0d: EARLY gap %0d", pc, arg));
          if (core_cycle - last_strobe_cycle < arg) core_wait(int'(arg - (core_cycle - last_strobe_cycle)));
          strobe(ops[pc][767:0], accepted, full_rate);
          if (accepted) fail($sformatf("case op %0d: EARLY strobe lands outside the overrun window", pc));
        end

        OP_WAIT_IDLE: wait_status(ST_IDLE, 1'b1);

        default: fail($sformatf("case %s op %0d: unknown opcode %0d", name, pc, op));
      endcase
      pc++;
    end

    wait_commit_done();
    drain();
    if (exps[exp_index] !== '1)
      fail($sformatf("case %s: %0d frames played but the expected file has more lines", name, frames));
    status_read(status);
    if (status[ST_REFUSED] || status[ST_MAP_REFUSED])
      fail($sformatf("case %s: STATUS %h shows a refusal", name, status));
    $display("case %s: %0d frames, %0d operations", name, frames, pc);
  endtask

  // ---------------------------------------------------------------------------
  // BIST HELPERS
  // ---------------------------------------------------------------------------
  function automatic void bist_model_write(input int sel, input int addr, input logic [63:0] din,
                                           input logic [63:0] bm);
    int lane;
    lane = sel / 2;
    if (sel % 2 == 0) map_grating[lane][addr] = (map_grating[lane][addr] & ~bm) | (din & bm);
    else map_mirror[lane][addr] = (map_mirror[lane][addr] & ~bm[31:0]) | (din[31:0] & bm[31:0]);
  endfunction

  // One access in the current cycle; the bench expects it to be taken.
  task automatic bist_access(input int sel, input bit write, input int addr, input logic [63:0] din,
                             input logic [63:0] bm);
    if (bist_ready !== 1'b1) fail("BIST access attempted while bist_ready is low");
    bist_sel  = 2'(sel);
    bist_men  = 1'b1;
    bist_wen  = write;
    bist_ren  = !write;
    bist_addr = 9'(addr);
    bist_din  = din;
    bist_bm   = bm;
    if (write) bist_model_write(sel, addr, din, bm);
    else bist_q.push_back('{core_cycle + 3, map_model(sel / 2, sel[0], addr)});
    core_wait(1);
    bist_men  = 1'b0;
    bist_wen  = 1'b0;
    bist_ren  = 1'b0;
    bist_din  = random_64();
    bist_addr = 9'($urandom);
  endtask

  task automatic bist_idle_inputs();
    bist_junk = 1'b0;
    bist_men  = 1'b0;
    bist_wen  = 1'b0;
    bist_ren  = 1'b0;
  endtask

  // Raises bist_en and checks that BIST mode starts within a few cycles
  task automatic bist_enter();
    int waited = 0;
    bist_en = 1'b1;
    while (bist_ready !== 1'b1 && waited < 12) begin
      core_wait(1);
      waited++;
    end
    if (bist_ready !== 1'b1) fail("bist_ready did not rise with the unit idle");
    else if (waited < 2) fail($sformatf("bist_ready rose %0d cycles after bist_en", waited));
    m_bist = 1'b1;
  endtask

  task automatic bist_leave();
    int waited = 0;
    bist_en = 1'b0;
    while (bist_ready !== 1'b0 && waited < 12) begin
      core_wait(1);
      waited++;
    end
    if (bist_ready !== 1'b0) fail("bist_ready stayed high after bist_en fell");
    core_wait(3);
    m_bist = 1'b0;
  endtask

  task automatic bist_fill(input int sel);
    for (int a = 0; a < 512; a++) begin
      logic [63:0] word;
      word = random_64();
      // keep corrections small so the outputs stay readable
      for (int k = 0; k < 4; k++) word[16*k +: 16] = 16'(int'($urandom_range(0, 4000)) - 2000);
      bist_access(sel, 1'b1, a, word, '1);
    end
  endtask

  // ---------------------------------------------------------------------------
  // TESTS
  // ---------------------------------------------------------------------------
  task automatic report_figures();
    if (sustained_frames > 0) begin
      real per_frame;
      per_frame = real'(sustained_cycles) / real'(sustained_frames);
      $display("FIGURE frame_cycles %0d", int'($ceil(per_frame)));
      if (per_frame > real'(FRAME)) fail($sformatf("sustained frame period %0.2f cycles", per_frame));
    end else begin
      fail("no sustained traffic to measure the frame period");
    end
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  task automatic check_latency();
    if (frames_seen == 0) fail("no frame came out");
    else if (latency_max > LATENCY_GOAL)
      fail($sformatf("last slot latency %0d cycles, limit %0d", latency_max, LATENCY_GOAL));
    $display("latency %0d cycles to the last slot, %0d frames", latency_max, frames_seen);
  endtask

  task automatic test_workload();
    play_case("workload");
    report_figures();
  endtask

  task automatic test_case_only(input string name);
    play_case(name);
  endtask

  // Directed handover: route swaps under traffic with short ramps
  task automatic directed_handover();
    core_reset_pulse(3);
    bring_up(1'b0);
    traffic(6, FRAME);
    for (int n = 0; n < 6; n++) begin
      drain();
      shadow_reg[1][0] = $urandom;
      if (n % 2 == 0) for (int a = 1; a < 16; a += 2) shadow_reg[2][a][3:0] = 4'($urandom_range(0, 5));
      write_all_config();
      commit_run(1'b1);
      traffic(12, FRAME);
    end
    drain();
  endtask

  // Commit under full-rate traffic; the model switches at the carrier strobe
  task automatic commit_with_traffic(input int frames, input int delay);
    fork
      traffic(frames, FRAME);
      begin
        core_wait(delay);
        commit_run(1'b1);
      end
    join
  endtask

  // An ID read goes ahead of the COMMIT, so the COMMIT edge is known a ring
  // cycle early and the first strobe can be placed several core edges before
  // it. The second strobe follows exactly 12 cycles after the first.
  task automatic strobes_around_commit(input int lead, input bit token_alone, output longint first_cycle,
                                       output longint second_cycle, output int second_edge);
    real commit_edge, first_edge, second_sample;
    model_stage_commit();
    ring_push(0, 1'b0, 3, $urandom);
    ring_push(0, 1'b1, 1, $urandom);
    ring_flush_background();
    commit_edge = word_edge[0] + RING_PERIOD;

    wait_until(commit_edge - real'(lead + 1) * core_period - core_period / 2.0 + DRIVE_SKEW);
    first_edge = $realtime - DRIVE_SKEW + core_period / 2.0;
    model_strobe(traffic_data());
    first_cycle = last_strobe_cycle;
    if (!strobe_accepted) fail($sformatf("lead %0d: bench model refused the first strobe", lead));

    while (core_cycle - first_cycle < 12) core_wait(1);
    if (token_alone && m_commit_pending) model_apply_commit();
    second_sample = $realtime - DRIVE_SKEW + core_period / 2.0;
    model_strobe(traffic_data());
    second_cycle = last_strobe_cycle;
    second_edge  = int'($floor((second_sample - commit_edge) / core_period)) + 1;
    if (!strobe_accepted) fail($sformatf("lead %0d: bench model refused the second strobe", lead));

    // placement checks on the bench itself
    if (second_cycle - first_cycle != 12)
      fail($sformatf("lead %0d: strobes placed %0d cycles apart", lead, second_cycle - first_cycle));
    if (first_edge > commit_edge || commit_edge - first_edge > real'(lead + 1) * core_period)
      fail($sformatf("lead %0d: first strobe sampled at %0.2f ns, COMMIT edge %0.2f ns", lead, first_edge, commit_edge));
    if (commit_write_edge < commit_edge - 0.01 || commit_write_edge > commit_edge + 0.01)
      fail($sformatf("lead %0d: COMMIT taken at %0.2f ns, expected %0.2f ns", lead, commit_write_edge, commit_edge));
  endtask

  // Run-off commit with a new table: a second strobe that carries the token is
  // still accepted under the old run bit, one after an empty frame is ignored.
  task automatic empty_frame_probe(input int lead, output bit alone);
    logic [31:0] status;
    longint      first_cycle, second_cycle;
    int          second_edge;
    shadow_reg[0][0] = 32'h0;
    shadow_reg[1][0] = $urandom;
    shadow_reg[1][1] = $urandom & 32'hFF_FFFF;
    write_all_config();
    strobes_around_commit(lead, 1'b0, first_cycle, second_cycle, second_edge);

    // The model let the second strobe carry the token; its slots are dropped
    // again if the unit ignored that strobe.
    core_wait(LATENCY_GOAL + FRAME);
    alone = 1'b0;
    if (lane_q[0].size() == SLOTS && lane_q[1].size() == SLOTS) begin
      alone = 1'b1;
      for (int l = 0; l < LANES; l++) lane_q[l].delete();
    end else if (expected_pending() != 0) begin
      fail($sformatf("lead %0d probe: %0d slots of the second strobe missing", lead, expected_pending()));
      for (int l = 0; l < LANES; l++) lane_q[l].delete();
    end
    wait_ring_free();
    ring_poll(ST_COMMIT, 1'b0, 400, status);
    if (m_commit_pending) model_apply_commit();
    drain();

    // run back on, token alone
    shadow_reg[0][0] = 32'h1;
    write_all_config();
    commit_run(1'b1);
    traffic(3, FRAME);
    drain();
    ring_wait(4);
    status_read(status);
    if (status[ST_OVERRUN] || status[ST_REFUSED])
      fail($sformatf("lead %0d probe: STATUS %h", lead, status));
  endtask

  // Run stays on and every setting changes. Neither strobe may be dropped, and
  // the second one is routed with the new table whichever frame took the token.
  task automatic empty_frame_check(input int lead, input bit alone);
    logic [31:0] status;
    longint      first_cycle, second_cycle;
    int          second_edge;
    string       token;
    if (alone) token = "alone between them";
    else token = "with the second strobe";
    random_settings(1'b1, 3, 1'b0);
    write_all_config();
    strobes_around_commit(lead, alone, first_cycle, second_cycle, second_edge);

    core_wait(LATENCY_GOAL + FRAME);
    if (expected_pending() != 0) begin
      fail($sformatf("lead %0d: strobe in cycle %0d (core edge %0d after the COMMIT edge), 12 cycles after the strobe accepted in cycle %0d, produced no output; token %s",
                     lead, second_cycle + 1, second_edge, first_cycle + 1, token));
      for (int l = 0; l < LANES; l++) lane_q[l].delete();
    end
    wait_ring_free();
    ring_poll(ST_COMMIT, 1'b0, 400, status);
    if (m_commit_pending) fail($sformatf("lead %0d: bench model never placed the token", lead));
    if (status[ST_REFUSED]) fail($sformatf("lead %0d: COMMIT refused, STATUS %h", lead, status));
    drain();
    ring_wait(4);
    status_read(status);
    if (status[ST_OVERRUN] !== 1'b0 || m_overrun)
      fail($sformatf("lead %0d: OVERRUN %b after strobes 12 cycles apart across a commit (model %b)",
                     lead, status[ST_OVERRUN], m_overrun));
    $display("lead %0d: strobes in cycles %0d and %0d, second at core edge %0d after the COMMIT edge, token %s",
             lead, first_cycle + 1, second_cycle + 1, second_edge, token);
  endtask

  // Each lead is probed before and after the check, so the token position in
  // the check is known only when both probes agree.
  task automatic empty_frame_between_strobes();
    int between = 0;
    shadow_reg[0][0] = 32'h3;
    write_all_config();
    commit_run(1'b1);
    shadow_reg[0][0] = 32'h1;
    traffic(3, FRAME);
    drain();

    for (int lead = 0; lead < 4; lead++) begin
      bit alone, again;
      empty_frame_probe(lead, alone);
      empty_frame_check(lead, alone);
      empty_frame_probe(lead, again);
      if (again != alone) fail($sformatf("lead %0d: the two probes put the token in different frames", lead));
      else if (alone) between++;
    end
    if (between == 0) fail("no lead placed an empty frame between the two strobes");
  endtask

  task automatic test_commit();
    logic [31:0] status;
    play_case("commit");

    // settings change under full-rate traffic
    core_reset_pulse(3);
    bring_up(1'b0);
    for (int n = 0; n < 4; n++) begin
      random_settings(1'b1, 3, 1'b0);
      write_all_config();
      commit_with_traffic(12, 3 + 5 * n);
    end
    drain();

    // unchanged settings committed at every phase of the frame; strobes may
    // fall anywhere, since the outcome is the same whichever frame takes it
    traffic_guard = 1'b0;
    for (int n = 0; n < 16; n++) begin
      write_all_config();
      commit_with_traffic(10, n);
    end
    traffic_guard = 1'b1;
    drain();

    // one strobe at each cycle after a commit with strobes stopped
    for (int n = 7; n < 19; n++) begin
      shadow_reg[1][0] = $urandom;
      write_all_config();
      core_wait(FRAME);
      model_stage_commit();
      ring_push(0, 1'b1, 1, 0);
      ring_flush_background();
      wait_until(commit_write_edge + real'(n) * core_period - core_period / 2.0);
      traffic_guard = 1'b0;
      model_strobe(traffic_data());
      traffic_guard = 1'b1;
      wait_ring_free();
      ring_poll(ST_COMMIT, 1'b0, 400, status);
      if (m_commit_pending) model_apply_commit();
      traffic(2, FRAME);
      drain();
    end

    // run switched off under traffic: the carrier still counts, later strobes are ignored
    shadow_reg[0][0] = 32'h0;
    write_all_config();
    commit_with_traffic(8, 10);
    drain();
    wait_status(ST_IDLE, 1'b1);
    status_read(status);
    if (status[ST_OVERRUN]) fail($sformatf("strobes with run off set OVERRUN: STATUS %h", status));
    traffic(3, FRAME);
    drain();

    // run back on from idle, token alone
    shadow_reg[0][0] = 32'h1;
    write_all_config();
    commit_run(1'b1);
    traffic(8, FRAME);
    drain();

    // strobes 12 cycles apart across an empty frame
    empty_frame_between_strobes();
  endtask

  task automatic overrun_checks();
    logic [31:0] status;
    core_reset_pulse(2);
    bring_up(1'b0);
    traffic(3, FRAME);
    for (int gap = 1; gap < FRAME; gap++) begin
      bit accepted, full_rate;
      core_wait(gap - 1);
      strobe(traffic_data(), accepted, full_rate);
      if (accepted) fail("bench scheduled an early strobe outside the window");
      traffic(1, FRAME);
    end
    drain();
    wait_status(ST_OVERRUN, 1'b1);

    // a plain commit keeps the flag
    commit_run(1'b1);
    core_wait(20);
    status_read(status);
    if (!status[ST_OVERRUN]) fail("OVERRUN cleared by a commit without overrun_clear");

    // overrun_clear
    shadow_reg[0][0] = 32'h3;
    write_all_config();
    commit_run(1'b1);
    wait_status(ST_OVERRUN, 1'b0);
    traffic(4, FRAME);
    drain();
    ring_wait(4);
    status_read(status);
    if (status[ST_OVERRUN]) fail("OVERRUN set again without an early strobe");
  endtask

  task automatic test_saturation();
    play_case("saturation");

    // each case starts from a unit out of reset
    core_reset_pulse(3);
    play_case("overrun");
    overrun_checks();
  endtask

  task automatic test_ring();
    logic [31:0] value, status;
    logic [31:0] written [0:4][0:31];
    int          unused_node [12] = '{0, 0, 0, 0, 0, 1, 1, 2, 3, 3, MAP_NODE, MAP_NODE};
    int          unused_addr [12] = '{4, 6, 12'h402, 12'h100, 12'h7FF, 2, 12'h400, 24, 12'h20, 12'h410, 6, 12'h7FF};

    // identity
    reg_read(0, 3, value);
    if (value !== 32'h5F00 + LANES) fail($sformatf("ID reads %h", value));

    // every register written with random data and read back
    for (int n = 0; n <= MAP_NODE; n++)
      for (int a = 0; a < 32; a++) written[n][a] = '0;
    written[0][0] = $urandom & 32'h2;
    ring_push(0, 1'b1, 0, written[0][0]);
    for (int n = 1; n <= MAP_NODE; n++)
      for (int a = 0; a < 32; a++)
        if (reg_mask(n, a) != 0) begin
          written[n][a] = $urandom;
          ring_push(n, 1'b1, a, written[n][a]);
        end
    ring_flush();
    for (int n = 0; n <= 3; n++)
      for (int a = 0; a < 32; a++) shadow_reg[n][a] = written[n][a] & reg_mask(n, a);

    // unused addresses take writes without effect and read as 0
    for (int k = 0; k < 12; k++) ring_push(unused_node[k], 1'b1, unused_addr[k], $urandom);
    ring_flush();
    for (int k = 0; k < 12; k++) ring_push(unused_node[k], 1'b0, unused_addr[k], $urandom);
    ring_flush();
    for (int k = 0; k < 12; k++)
      if (rx_word[k][31:0] !== 32'h0)
        fail($sformatf("unused address %0d:%h reads %h", unused_node[k], unused_addr[k], rx_word[k][31:0]));
    for (int n = 0; n <= MAP_NODE; n++)
      for (int a = 0; a < 32; a++)
        if (reg_mask(n, a) != 0) ring_push(n, 1'b0, a, $urandom);
    ring_flush();
    begin
      int k = 0;
      for (int n = 0; n <= MAP_NODE; n++)
        for (int a = 0; a < 32; a++)
          if (reg_mask(n, a) != 0) begin
            if (rx_word[k][31:0] !== (written[n][a] & reg_mask(n, a)))
              fail($sformatf("register %0d:%h reads %h, wrote %h", n, a, rx_word[k][31:0], written[n][a]));
            k++;
          end
    end

    // words for no node, and words already served, pass unchanged
    for (int n = MAP_NODE + 1; n < 8; n++) begin
      ring_push(n, 1'b1, 0, $urandom);
      ring_push(n, 1'b0, 1, $urandom);
    end
    ring_push_word(ring_word(1'b1, 0, 1'b1, 0, 32'h1));
    ring_push_word(ring_word(1'b1, 1, 1'b1, 0, ~shadow_reg[1][0]));
    ring_push_word(ring_word(1'b1, 1, 1'b0, 0, 32'h1234_5678));
    ring_flush();
    reg_read(0, 0, value);
    if (value !== shadow_reg[0][0]) fail($sformatf("served word changed CONTROL to %h", value));
    reg_read(1, 0, value);
    if (value !== shadow_reg[1][0]) fail($sformatf("served word changed ROUTE_LO to %h", value));

    // write then read in the next cycle
    ring_push(1, 1'b1, 0, 32'hA5A5_0F0F);
    ring_push(1, 1'b0, 0, 32'h0);
    ring_push(2, 1'b1, 17, 32'hFFFF_FFFF);
    ring_push(2, 1'b0, 17, 32'h0);
    ring_flush();
    if (rx_word[1][31:0] !== 32'hA5A5_0F0F) fail($sformatf("ROUTE_LO read after write: %h", rx_word[1][31:0]));
    if (rx_word[3][31:0] !== 32'h3_FFFF) fail($sformatf("PAIR_GAIN read after write: %h", rx_word[3][31:0]));
    shadow_reg[1][0] = 32'hA5A5_0F0F;
    shadow_reg[2][17] = 32'h3_FFFF;

    // refusals right behind a COMMIT, ordered so each reaches its node
    // well was_reset the fastest possible acknowledge
    random_settings(1'b1, 2, 1'b0);
    write_all_config();
    model_stage_commit();
    ring_push(0, 1'b1, 1, $urandom);
    ring_push(MAP_NODE, 1'b1, 3, 32'h1);
    ring_push(3, 1'b1, 20, ~shadow_reg[3][20]);
    ring_push(2, 1'b1, 3, ~shadow_reg[2][3]);
    ring_push(1, 1'b1, 0, ~shadow_reg[1][0]);
    ring_push(0, 1'b1, 0, 32'h2);
    ring_push(0, 1'b0, 0, $urandom);
    ring_push(0, 1'b0, 2, $urandom);
    ring_flush();
    if (rx_word[6][31:0] !== shadow_reg[0][0]) fail($sformatf("CONTROL during commit reads %h", rx_word[6][31:0]));
    if (rx_word[7][ST_REFUSED] !== 1'b1 || rx_word[7][ST_COMMIT] !== 1'b1)
      fail($sformatf("STATUS during commit with refused writes: %h", rx_word[7][31:0]));
    ring_poll(ST_COMMIT, 1'b0, 400, status);
    if (m_commit_pending) model_apply_commit();
    if (!status[ST_REFUSED]) fail($sformatf("REFUSED not sticky: STATUS %h", status));
    if (status[ST_MAP]) fail("a refused MAP_CMD started a map access");
    traffic(10, FRAME);
    drain();

    // a commit held outstanding by a core reset refuses every kind of write
    reg_write(0, 2, 32'h30);
    core_rst_n = 1'b0;
    core_wait(3);
    random_settings(1'b1, 2, 1'b0);
    write_all_config();
    model_stage_commit();
    ring_push(0, 1'b1, 1, $urandom);
    ring_push(0, 1'b0, 2, $urandom);
    ring_flush();
    if (rx_word[1][ST_COMMIT] !== 1'b1 || rx_word[1][ST_REFUSED] !== 1'b0)
      fail($sformatf("STATUS after COMMIT with the core in reset: %h", rx_word[1][31:0]));
    ring_push(0, 1'b1, 0, 32'h2);
    ring_push(1, 1'b1, 0, ~shadow_reg[1][0]);
    ring_push(1, 1'b1, 1, ~shadow_reg[1][1]);
    for (int l = 0; l < LANES; l++)
      for (int a = 0; a < 24; a++) ring_push(2 + l, 1'b1, a, ~shadow_reg[2 + l][a]);
    ring_push(MAP_NODE, 1'b1, 0, ~written[MAP_NODE][0]);
    ring_push(MAP_NODE, 1'b1, 1, ~written[MAP_NODE][1]);
    ring_push(MAP_NODE, 1'b1, 2, ~written[MAP_NODE][2]);
    ring_push(MAP_NODE, 1'b1, 3, 32'h1);
    ring_push(0, 1'b1, 1, $urandom);
    ring_push(0, 1'b0, 2, $urandom);
    ring_flush();
    status_read(status);
    if (!status[ST_REFUSED] || !status[ST_COMMIT] || status[ST_MAP])
      fail($sformatf("STATUS %h after refused writes with a commit outstanding", status));

    // STATUS writes are taken while the commit is outstanding
    reg_write(0, 2, 32'h1 << ST_REFUSED);
    status_read(status);
    if (status[ST_REFUSED] || !status[ST_COMMIT]) fail($sformatf("STATUS %h after clearing REFUSED", status));
    reg_write(1, 0, 32'h0);
    status_read(status);
    if (!status[ST_REFUSED]) fail("REFUSED not set again");

    // nothing changed
    ring_push(0, 1'b0, 0, 0);
    ring_push(1, 1'b0, 0, 0);
    ring_push(1, 1'b0, 1, 0);
    for (int l = 0; l < LANES; l++)
      for (int a = 0; a < 24; a++) ring_push(2 + l, 1'b0, a, 0);
    ring_push(MAP_NODE, 1'b0, 0, 0);
    ring_push(MAP_NODE, 1'b0, 1, 0);
    ring_push(MAP_NODE, 1'b0, 2, 0);
    ring_flush();
    begin
      int k = 3;
      if (rx_word[0][31:0] !== shadow_reg[0][0] || rx_word[1][31:0] !== shadow_reg[1][0] ||
          rx_word[2][31:0] !== shadow_reg[1][1])
        fail("a refused write changed CONTROL or the routing table");
      for (int l = 0; l < LANES; l++)
        for (int a = 0; a < 24; a++) begin
          if (rx_word[k][31:0] !== shadow_reg[2 + l][a])
            fail($sformatf("refused write changed lane register %0d:%h to %h", 2 + l, a, rx_word[k][31:0]));
          k++;
        end
      if (rx_word[k][31:0] !== (written[MAP_NODE][0] & reg_mask(MAP_NODE, 0)) ||
          rx_word[k + 1][31:0] !== written[MAP_NODE][1] || rx_word[k + 2][31:0] !== written[MAP_NODE][2])
        fail("a refused write changed a map register");
    end

    // the core completes the commit once out of reset
    core_rst_n = 1'b1;
    core_wait(4);
    ring_poll(ST_COMMIT, 1'b0, 400, status);
    model_apply_commit();
    traffic(10, FRAME);
    drain();

    // STATUS write one to clear
    reg_write(0, 2, 32'h0);
    status_read(status);
    if (!status[ST_REFUSED]) fail("writing 0 to STATUS cleared REFUSED");
    reg_write(0, 6, 32'h30);
    reg_write(0, 12'h402, 32'h30);
    status_read(status);
    if (!status[ST_REFUSED]) fail("a write to an unused node 0 address cleared REFUSED");
    reg_write(0, 2, 32'h1 << ST_MAP_REFUSED);
    status_read(status);
    if (!status[ST_REFUSED]) fail("clearing MAP_REFUSED cleared REFUSED");
    reg_write(0, 2, 32'h1 << ST_REFUSED);
    status_read(status);
    if (status[ST_REFUSED]) fail("REFUSED did not clear on write one");

    // MAP_REFUSED while running, then its own clear
    ring_push(MAP_NODE, 1'b1, 0, 32'h0);
    ring_push(MAP_NODE, 1'b1, 3, 32'h2);
    ring_flush();
    ring_poll(ST_MAP, 1'b0, 400, status);
    if (!status[ST_MAP_REFUSED]) fail($sformatf("map read while running not refused: STATUS %h", status));
    if (status[ST_IDLE]) fail("STATUS reads IDLE while running");
    reg_write(0, 2, 32'h1 << ST_REFUSED);
    status_read(status);
    if (!status[ST_MAP_REFUSED]) fail("clearing REFUSED cleared MAP_REFUSED");
    reg_write(0, 2, 32'h1 << ST_MAP_REFUSED);
    status_read(status);
    if (status[ST_MAP_REFUSED]) fail("MAP_REFUSED did not clear on write one");

    // a map write held outstanding by a core reset refuses writes, then completes
    shadow_reg[0][0] = 32'h0;
    write_all_config();
    commit_run(1'b1);
    wait_status(ST_IDLE, 1'b1);
    core_rst_n = 1'b0;
    core_wait(3);
    ring_push(MAP_NODE, 1'b1, 0, 32'h0_1007);
    ring_push(MAP_NODE, 1'b1, 1, 32'h1357_9BDF);
    ring_push(MAP_NODE, 1'b1, 3, 32'h1);
    ring_flush();
    ring_push(MAP_NODE, 1'b1, 0, 32'h1_0008);
    ring_push(MAP_NODE, 1'b1, 1, 32'h0);
    ring_push(MAP_NODE, 1'b1, 2, 32'h0);
    ring_push(MAP_NODE, 1'b1, 3, 32'h2);
    ring_push(0, 1'b1, 0, 32'h1);
    ring_push(0, 1'b1, 1, 32'h0);
    ring_push(1, 1'b1, 0, ~shadow_reg[1][0]);
    ring_push(3, 1'b1, 7, ~shadow_reg[3][7]);
    ring_push(0, 1'b0, 2, 0);
    ring_flush();
    if (rx_word[8][ST_REFUSED] !== 1'b1 || rx_word[8][ST_MAP] !== 1'b1 || rx_word[8][ST_COMMIT] !== 1'b0)
      fail($sformatf("STATUS %h with a map write held outstanding", rx_word[8][31:0]));
    ring_push(MAP_NODE, 1'b0, 0, 0);
    ring_push(MAP_NODE, 1'b0, 1, 0);
    ring_push(0, 1'b0, 0, 0);
    ring_push(1, 1'b0, 0, 0);
    ring_push(3, 1'b0, 7, 0);
    ring_flush();
    if (rx_word[0][31:0] !== 32'h1007 || rx_word[1][31:0] !== 32'h1357_9BDF)
      fail($sformatf("map registers %h %h changed during a map access", rx_word[0][31:0], rx_word[1][31:0]));
    if (rx_word[2][31:0] !== 32'h0 || rx_word[3][31:0] !== shadow_reg[1][0] || rx_word[4][31:0] !== shadow_reg[3][7])
      fail("shadow registers changed during a map access");
    core_rst_n = 1'b1;
    core_wait(4);
    ring_poll(ST_MAP, 1'b0, 400, status);
    map_mirror[0][7] = 32'h1357_9BDF;
    check_map_ring(0, 1'b1, 7, "map write held by core reset");
    reg_write(0, 2, 32'h30);
    status_read(status);
    if (status[ST_REFUSED] || status[ST_MAP_REFUSED]) fail($sformatf("STATUS %h after clearing", status));
    if (!status[ST_IDLE]) fail($sformatf("STATUS %h: not IDLE with run off", status));
  endtask

  task automatic test_maps();
    logic [63:0] data, was_reset;
    logic [31:0] status;
    int          words [4] = '{0, 5, 300, 511};

    // write and read back every map through the ring
    for (int l = 0; l < LANES; l++)
      for (int m = 0; m < 2; m++)
        foreach (words[k]) begin
          data = random_64();
          map_write(l, m[0], words[k], data, status);
          if (status[ST_MAP_REFUSED]) fail($sformatf("map write refused while idle: STATUS %h", status));
          if (m == 0) map_grating[l][words[k]] = data;
          else map_mirror[l][words[k]] = data[31:0];
        end
    for (int l = 0; l < LANES; l++)
      for (int m = 0; m < 2; m++)
        foreach (words[k]) check_map_ring(l, m[0], words[k], "idle read back");

    // lanes above LANES-1 reach no map
    map_write(2, 1'b0, 5, 64'hFFFF_0000_FFFF_0000, status);
    map_write(3, 1'b1, 5, 64'h0000_FFFF_0000_FFFF, status);
    map_read(3, 1'b0, 300, data, status);
    for (int l = 0; l < LANES; l++)
      for (int m = 0; m < 2; m++) check_map_ring(l, m[0], 5, "after access to an absent lane");

    // maps filled through BIST, then used by traffic
    bist_enter();
    for (int sel = 0; sel < 4; sel++) bist_fill(sel);
    bist_leave();
    for (int l = 0; l < LANES; l++) check_map_ring(l, 1'b0, 77, "BIST written word");
    random_settings(1'b1, 3, 1'b1);
    for (int l = 0; l < LANES; l++)
      for (int i = 0; i < SLOTS; i++) begin
        shadow_reg[2 + l][2*i][17:14]     = 4'($urandom_range(0, 11));
        shadow_reg[2 + l][2*i][13:10]     = 4'($urandom_range(0, 11));
        shadow_reg[2 + l][2*i + 1][16:13] = 4'($urandom_range(0, 11));
        shadow_reg[2 + l][2*i][27]        = 1'b1;
        shadow_reg[2 + l][2*i + 1][26]    = 1'b1;
      end
    write_all_config();
    commit_run(1'b1);
    traffic(40, FRAME);

    // refused while running: maps and read data unchanged
    map_read(0, 1'b0, 77, was_reset, status);
    if (!status[ST_MAP_REFUSED]) fail($sformatf("map read while running: STATUS %h", status));
    reg_write(0, 2, 32'h20);
    map_write(1, 1'b1, 9, 64'h0123_4567_89AB_CDEF, status);
    if (!status[ST_MAP_REFUSED]) fail($sformatf("map write while running: STATUS %h", status));
    reg_write(0, 2, 32'h20);
    traffic(10, FRAME);
    drain();

    // run off, then check the refused write left no trace
    shadow_reg[0][0] = 32'h0;
    write_all_config();
    commit_run(1'b1);
    wait_status(ST_IDLE, 1'b1);
    check_map_ring(1, 1'b1, 9, "after refused map write");
    map_read(1, 1'b1, 9, data, status);
    ring_push(MAP_NODE, 1'b1, 0, 32'h0);
    ring_push(MAP_NODE, 1'b1, 3, 32'h0);
    ring_push(MAP_NODE, 1'b1, 3, 32'h7);
    ring_flush();
    ring_wait(12);
    status_read(status);
    if (status[ST_MAP]) fail("MAP_CMD values other than 1 and 2 started an access");
    ring_push(MAP_NODE, 1'b0, 4, 0);
    ring_flush();
    if (rx_word[0][31:0] !== data[31:0]) fail("MAP_RDATA changed without a read");

    // MAP_RDATA keeps its value through a refused read
    shadow_reg[0][0] = 32'h1;
    write_all_config();
    commit_run(1'b1);
    fork
      traffic(12, FRAME);
      begin
        map_read(0, 1'b0, 300, was_reset, status);
        if (!status[ST_MAP_REFUSED]) fail("map read while running not refused");
        if (was_reset[31:0] !== data[31:0]) fail($sformatf("MAP_RDATA %h after a refused read, expected %h", was_reset, data));
      end
    join
    drain();
  endtask

  task automatic test_bist();
    logic [31:0] status;
    logic [63:0] data;

    // enter with the unit idle
    bist_check_on = 1'b1;
    bist_dout_model = bist_dout;
    bist_enter();
    wait_status(ST_BIST, 1'b1);
    for (int sel = 0; sel < 4; sel++) bist_fill(sel);

    // one word in every macro, then read back each
    for (int sel = 0; sel < 4; sel++) bist_access(sel, 1'b1, 100, random_64(), '1);
    for (int sel = 0; sel < 4; sel++) begin
      bist_access(sel, 1'b0, 100, '0, '0);
      core_wait(4);
    end
    for (int sel = 3; sel >= 0; sel--) bist_access(sel, 1'b0, 100, '0, '0);
    core_wait(4);

    // masked writes and the address ends
    for (int sel = 0; sel < 4; sel++) begin
      bist_access(sel, 1'b1, 0, random_64(), '1);
      bist_access(sel, 1'b1, 511, random_64(), '1);
      bist_access(sel, 1'b1, 0, random_64(), random_64());
      bist_access(sel, 1'b0, 0, '0, '0);
      bist_access(sel, 1'b0, 511, '0, '0);
      bist_access(sel, 1'b1, 511, random_64(), 64'hFFFF_0000_0000_FFFF);
      bist_access(sel, 1'b0, 511, '0, '0);
    end
    core_wait(4);

    // enable without read or write takes nothing
    bist_sel = 2'd0;
    bist_addr = 9'd100;
    bist_din = '1;
    bist_bm = '1;
    bist_men = 1'b1;
    core_wait(3);
    bist_men = 1'b0;
    bist_wen = 1'b1;
    core_wait(3);
    bist_wen = 1'b0;
    core_wait(4);
    bist_access(0, 1'b0, 100, '0, '0);
    core_wait(4);

    // map access over the ring is declined in BIST mode
    map_read(0, 1'b0, 100, data, status);
    if (!status[ST_MAP_REFUSED]) fail($sformatf("map access in BIST mode: STATUS %h", status));
    reg_write(0, 2, 32'h20);
    if (status[ST_IDLE]) fail("IDLE set in BIST mode");

    // commit while in BIST mode completes, strobes stay ignored
    random_settings(1'b1, 2, 1'b0);
    write_all_config();
    commit_run(1'b1);
    for (int n = 0; n < 12; n++) begin
      bit accepted, full_rate;
      strobe(traffic_data(), accepted, full_rate);
      core_wait(n % 3);
    end
    core_wait(40);
    status_read(status);
    if (status[ST_OVERRUN]) fail("strobes in BIST mode set OVERRUN");

    // leaving BIST mode lets strobes in, and bist_dout keeps the last BIST read
    core_wait(1);
    bist_access(1, 1'b0, 300, '0, '0);
    core_wait(4);
    bist_leave();
    wait_status(ST_BIST, 1'b0);
    traffic(10, FRAME);
    drain();
    bist_check_on = 1'b0;

    // BIST request while running waits for idle
    bist_junk = 1'b1;
    bist_en = 1'b1;
    fork
      traffic(20, FRAME);
      begin
        repeat (150) begin
          core_wait(1);
          if (bist_ready !== 1'b0) begin
            fail("bist_ready rose while running");
            break;
          end
        end
      end
    join
    drain();
    bist_idle_inputs();
    shadow_reg[0][0] = 32'h0;
    write_all_config();
    commit_run(1'b1);
    begin
      int waited = 0;
      while (bist_ready !== 1'b1 && waited < 400) begin
        core_wait(1);
        waited++;
      end
      if (bist_ready !== 1'b1) fail("bist_ready did not rise once the unit went idle");
    end
    m_bist = 1'b1;

    // junk on the BIST port was_reset BIST mode wrote nothing
    bist_dout_model = bist_dout;
    bist_check_on = 1'b1;
    for (int sel = 0; sel < 4; sel++)
      for (int a = 0; a < 512; a++) bist_access(sel, 1'b0, a, '0, '0);
    core_wait(4);

    // bist_en toggles leave the maps intact; an access in the cycle bist_en
    // falls is not taken even though bist_ready is still high
    for (int n = 0; n < 3; n++) begin
      bist_check_on = 1'b0;
      bist_en  = 1'b0;
      bist_sel = 2'(n);
      bist_men = 1'b1;
      bist_wen = 1'b1;
      bist_addr = 9'd100;
      bist_din = random_64();
      bist_bm  = '1;
      core_wait(1);
      bist_men = 1'b0;
      bist_wen = 1'b0;
      core_wait(n);
      bist_en = 1'b1;
      core_wait(8);
      begin
        int waited = 0;
        while (bist_ready !== 1'b1 && waited < 12) begin
          core_wait(1);
          waited++;
        end
      end
      bist_dout_model = bist_dout;
      bist_check_on = 1'b1;
      bist_access(n, 1'b1, 200 + n, random_64(), '1);
      bist_access(n, 1'b0, 200 + n, '0, '0);
      bist_access(n, 1'b0, 100, '0, '0);
      core_wait(4);
    end

    // BIST words seen by the ring, ring words seen by BIST
    bist_leave();
    for (int l = 0; l < LANES; l++) begin
      check_map_ring(l, 1'b0, 511, "BIST word through the ring");
      check_map_ring(l, 1'b1, 100, "BIST word through the ring");
    end
    bist_check_on = 1'b0;
    map_write(1, 1'b0, 42, 64'h0F1E_2D3C_4B5A_6978, status);
    map_grating[1][42] = 64'h0F1E_2D3C_4B5A_6978;
    map_write(0, 1'b1, 43, 64'hFFFF_FFFF_8796_A5B4, status);
    map_mirror[0][43] = 32'h8796_A5B4;
    bist_enter();
    bist_dout_model = bist_dout;
    bist_check_on = 1'b1;
    bist_access(2, 1'b0, 42, '0, '0);
    bist_access(1, 1'b0, 43, '0, '0);
    core_wait(4);

    // core reset ends BIST mode, which returns once the unit is idle again
    bist_check_on = 1'b0;
    core_reset_pulse(3);
    begin
      int waited = 0;
      while (bist_ready !== 1'b1 && waited < 12) begin
        core_wait(1);
        waited++;
      end
      if (bist_ready !== 1'b1) fail("BIST mode did not return after core reset");
    end
    m_bist = 1'b1;
    bist_dout_model = bist_dout;
    bist_check_on = 1'b1;
    bist_access(3, 1'b0, 100, '0, '0);
    core_wait(4);
    bist_check_on = 1'b0;
    bist_leave();
  endtask

  // Core reset while a commit handshake is in flight. The outcome is either
  // the committed copy or the defaults, and it moves from the first to the
  // second as the reset comes later.
  task automatic core_reset_in_commit();
    logic [31:0] status;
    int          loaded_runs = 0, default_runs = 0;
    bit          seen_default = 1'b0;
    for (int offset = -4; offset < 96; offset += 2) begin
      bit loaded;
      random_settings(1'b1, 2, 1'b0);
      write_all_config();
      model_stage_commit();
      ring_push(0, 1'b1, 1, 0);
      ring_flush_background();
      wait_until(commit_write_edge + real'(offset) * core_period);
      core_rst_n = 1'b0;
      core_wait(2);
      core_rst_n = 1'b1;
      core_wait(4);
      wait_ring_free();
      ring_poll(ST_COMMIT, 1'b0, 400, status);
      ring_wait(4);
      status_read(status);
      loaded = !status[ST_IDLE];
      if (loaded) begin
        loaded_runs++;
        if (seen_default) fail($sformatf("core reset at offset %0d: commit loaded after a later reset did not", offset));
        model_apply_commit();
        traffic(4, FRAME);
        drain();
        shadow_reg[0][0] = 32'h0;
        write_all_config();
        commit_run(1'b1);
        wait_status(ST_IDLE, 1'b1);
      end else begin
        default_runs++;
        seen_default = 1'b1;
        m_commit_pending = 1'b0;
        traffic(2, FRAME);
        drain();
      end
    end
    $display("core reset in commit: %0d loaded, %0d defaults", loaded_runs, default_runs);
    if (loaded_runs == 0 || default_runs == 0) fail("core reset sweep did not reach both outcomes");
  endtask

  // Core reset while a map write or read is in flight; the access completes.
  task automatic core_reset_in_map();
    logic [31:0] status;
    logic [63:0] data;
    for (int offset = -4; offset < 64; offset++) begin
      int lane, word;
      bit mirror, read;
      lane   = (offset + 4) % LANES;
      mirror = offset[1];
      read   = (offset % 3 == 0);
      word   = 100 + offset;
      if (read) begin
        data = random_64();
        map_write(lane, mirror, word, data, status);
        if (mirror) map_mirror[lane][word] = data[31:0];
        else map_grating[lane][word] = data;
      end
      data   = random_64();
      map_addr_push(lane, mirror, word);
      ring_push(MAP_NODE, 1'b1, 1, data[31:0]);
      ring_push(MAP_NODE, 1'b1, 2, data[63:32]);
      ring_push(MAP_NODE, 1'b1, 3, read ? 32'd2 : 32'd1);
      ring_flush_background();
      wait (words_driven == 4);
      wait_until(word_edge[3] + real'(MAP_NODE) * RING_PERIOD + real'(offset) * core_period);
      core_rst_n = 1'b0;
      core_wait(2);
      core_rst_n = 1'b1;
      core_wait(4);
      wait_ring_free();
      ring_poll(ST_MAP, 1'b0, 400, status);
      if (status[ST_MAP_REFUSED]) fail($sformatf("map access with core reset at %0d refused", offset));
      if (read) begin
        ring_push(MAP_NODE, 1'b0, 4, 0);
        ring_push(MAP_NODE, 1'b0, 5, 0);
        ring_flush();
        if (rx_word[0][31:0] !== map_model(lane, mirror, word)[31:0] ||
            (!mirror && rx_word[1][31:0] !== map_model(lane, mirror, word)[63:32]))
          fail($sformatf("map read with core reset at %0d: %h %h, expected %h", offset,
                         rx_word[1][31:0], rx_word[0][31:0], map_model(lane, mirror, word)));
      end else begin
        if (mirror) map_mirror[lane][word] = data[31:0];
        else map_grating[lane][word] = data;
        check_map_ring(lane, mirror, word, $sformatf("map write with core reset at %0d", offset));
      end
    end
  endtask

  task automatic test_reset_core();
    logic [31:0] status, value;
    play_case("reset");

    // core reset in mid traffic, asserted off the clock grid
    for (int n = 0; n < 4; n++) begin
      core_reset_pulse(2);
      bring_up(1'b0);
      traffic(5, FRAME);
      fork
        traffic(6, FRAME);
        begin
          core_wait(20 + 7 * n);
          #(0.37 * real'(n + 1));
          core_rst_n = 1'b0;
          core_wait(2 + n);
          #(1.3);
          core_rst_n = 1'b1;
        end
      join
      core_wait(6);
      if (active_reg[0][0][0]) fail("bench model kept run through core reset");
      wait_status(ST_IDLE, 1'b1);
      status_read(status);
      if (status[ST_OVERRUN] || status[ST_COMMIT]) fail($sformatf("STATUS %h after core reset", status));
      reg_read(1, 0, value);
      if (value !== shadow_reg[1][0]) fail("core reset changed the shadow copy");
      commit_run(1'b1);
      traffic(8, FRAME);
      drain();
    end

    // overrun cleared by core reset
    traffic(1, FRAME);
    core_wait(3);
    begin
      bit accepted, full_rate;
      strobe(traffic_data(), accepted, full_rate);
    end
    wait_status(ST_OVERRUN, 1'b1);
    drain();
    core_reset_pulse(2);
    wait_status(ST_OVERRUN, 1'b0);

    // handshakes cut by a core reset
    shadow_reg[0][0] = 32'h0;
    write_all_config();
    commit_run(1'b1);
    core_reset_in_commit();
    core_reset_in_map();
  endtask

  // Ring reset while a commit is in flight: the core either completes it or
  // never saw it, and a later reset never drops what an earlier one let through.
  task automatic ring_reset_in_commit();
    logic [31:0] status, value;
    int          loaded_runs = 0, dropped_runs = 0;
    bit          seen_loaded = 1'b0;
    for (int offset = -1; offset < 14; offset++) begin
      bit loaded;
      random_settings(1'b1, 2, 1'b0);
      write_all_config();
      model_stage_commit();
      ring_push(0, 1'b1, 1, 0);
      if (offset < 0) begin
        // COMMIT sent into a ring already in reset
        ring_sync();
        ring_rst_n = 1'b0;
        ring_wait(1);
        ring_send_raw();
        ring_wait(1);
      end else begin
        ring_send_raw_background();
        wait_until(commit_write_edge + real'(offset - 1) * RING_PERIOD + 26.0);
        ring_rst_n = 1'b0;
        ring_wait(2);
      end
      ring_rst_n = 1'b1;
      ring_wait(4);
      wait_ring_free();
      ring_rx.delete();
      ring_settle();
      status_read(status);
      if (status[ST_REFUSED] || status[ST_COMMIT]) fail($sformatf("STATUS %h after ring reset", status));
      reg_read(1, 0, value);
      if (value !== shadow_reg[1][0]) fail("ring reset changed ROUTE_LO");
      core_wait(40);
      ring_wait(4);
      status_read(status);
      loaded = !status[ST_IDLE];
      if (loaded) begin
        loaded_runs++;
        seen_loaded = 1'b1;
        model_apply_commit();
        traffic(4, FRAME);
        drain();
        shadow_reg[0][0] = 32'h0;
        write_all_config();
        commit_run(1'b1);
        wait_status(ST_IDLE, 1'b1);
      end else begin
        dropped_runs++;
        if (seen_loaded) fail($sformatf("ring reset at %0d dropped a commit an earlier one let through", offset));
        m_commit_pending = 1'b0;
      end
    end
    $display("ring reset in commit: %0d loaded, %0d dropped", loaded_runs, dropped_runs);
    if (loaded_runs == 0 || dropped_runs == 0) fail("ring reset sweep did not reach both outcomes");
  endtask

  // Ring reset while a map write is in flight: the word is old or new, never torn
  task automatic ring_reset_in_map();
    logic [31:0] status;
    logic [63:0] data, old, seen;
    int          written_runs = 0;
    for (int word = 397; word < 412; word++) begin
      data = random_64();
      map_write(1, word[0], word, data, status);
      if (word[0]) map_mirror[1][word] = data[31:0];
      else map_grating[1][word] = data;
    end
    for (int offset = -3; offset < 12; offset++) begin
      int word;
      bit mirror;
      word   = 400 + offset;
      mirror = offset[0];
      old    = map_model(1, mirror, word);
      data   = random_64();
      map_addr_push(1, mirror, word);
      ring_push(MAP_NODE, 1'b1, 1, data[31:0]);
      ring_push(MAP_NODE, 1'b1, 2, data[63:32]);
      ring_push(MAP_NODE, 1'b1, 3, 32'd1);
      ring_send_raw_background();
      wait (words_driven == 4);
      wait_until(word_edge[3] + real'(MAP_NODE + offset) * RING_PERIOD + 12.0);
      ring_rst_n = 1'b0;
      ring_wait(2);
      ring_rst_n = 1'b1;
      ring_wait(4);
      wait_ring_free();
      ring_rx.delete();
      ring_settle();

      // MAP_RDATA cleared
      ring_push(MAP_NODE, 1'b0, 4, $urandom);
      ring_push(MAP_NODE, 1'b0, 5, $urandom);
      ring_flush();
      if (rx_word[0][31:0] !== 32'h0 || rx_word[1][31:0] !== 32'h0)
        fail($sformatf("MAP_RDATA %h %h after ring reset", rx_word[1][31:0], rx_word[0][31:0]));
      core_wait(30);
      map_read(1, mirror, word, seen, status);
      if (mirror) seen[63:32] = '0;
      if (seen !== old && seen !== (mirror ? {32'h0, data[31:0]} : data))
        fail($sformatf("map word torn by ring reset at %0d: %h, old %h, new %h", offset, seen, old, data));
      if (seen !== old) written_runs++;
      if (mirror) map_mirror[1][word] = seen[31:0];
      else map_grating[1][word] = seen;
    end
    $display("ring reset in map write: %0d of 15 written", written_runs);
  endtask

  task automatic test_reset_ring();
    logic [31:0] status, value;
    core_reset_pulse(2);
    bring_up(1'b0);

    // ring reset in mid traffic with words in flight; the core runs on
    for (int n = 0; n < 3; n++) begin
      fork
        traffic(20, FRAME);
        begin
          ring_sync();
          for (int k = 0; k < 3; k++) begin
            ring_in_valid = 1'b1;
            ring_in_data  = ring_word(1'b0, 0, 1'b0, 3, 0);
            ring_sync();
          end
          ring_in_valid = 1'b0;
          #(0.7 * real'(n + 1));
          ring_rst_n = 1'b0;
          ring_wait(2 + n);
          #(3.1);
          ring_rst_n = 1'b1;
          ring_wait(4);
        end
      join
      drain();
      ring_rx.delete();
      ring_settle();
      reg_read(1, 0, value);
      if (value !== shadow_reg[1][0]) fail("ring reset changed ROUTE_LO");
      reg_read(2, 5, value);
      if (value !== shadow_reg[2][5]) fail("ring reset changed a lane register");
      status_read(status);
      if (status[ST_IDLE]) fail("IDLE after ring reset while the core runs");
    end

    // sticky bits cleared by ring reset
    reg_write(MAP_NODE, 0, 32'h0);
    reg_write(MAP_NODE, 3, 2);
    ring_poll(ST_MAP, 1'b0, 400, status);
    model_stage_commit();
    ring_push(0, 1'b1, 1, 0);
    ring_push(0, 1'b1, 0, 32'h1);
    ring_flush();
    ring_poll(ST_COMMIT, 1'b0, 400, status);
    model_apply_commit();
    if (!status[ST_REFUSED] || !status[ST_MAP_REFUSED]) fail($sformatf("STATUS %h was_reset ring reset", status));
    ring_reset_pulse(3);
    ring_settle();
    status_read(status);
    if (status[ST_REFUSED] || status[ST_MAP_REFUSED]) fail($sformatf("STATUS %h after ring reset", status));

    // first ring edges after release: the third is ignored, the fourth takes a word
    for (int edge_taken = 3; edge_taken <= 4; edge_taken++) begin
      ring_rst_n = 1'b0;
      ring_wait(3);
      ring_rst_n = 1'b1;
      ring_wait(edge_taken - 1);
      ring_in_valid = 1'b1;
      ring_in_data  = ring_word(1'b0, 0, 1'b0, 3, 0);
      ring_sync();
      ring_in_valid = 1'b0;
      ring_wait(RING_LATENCY + 2);
      if (edge_taken == 3 && ring_rx.size() != 0)
        fail($sformatf("word at the third edge after ring reset came back: %h", ring_rx[0].word));
      if (edge_taken == 4) begin
        if (ring_rx.size() != 1) fail("word at the fourth edge after ring reset was lost");
        else if (ring_rx[0].word !== ring_word(1'b1, 0, 1'b0, 3, 32'h5F00 + LANES))
          fail($sformatf("ID read at the fourth edge after ring reset: %h", ring_rx[0].word));
      end
      ring_rx.delete();
      ring_settle();
    end

    shadow_reg[0][0] = 32'h0;
    write_all_config();
    commit_run(1'b1);
    drain();
    wait_status(ST_IDLE, 1'b1);
    ring_reset_in_commit();
    ring_reset_in_map();
  endtask

  // Minimum-length resets, alone and together
  task automatic check_after_core_reset(input string what);
    logic [31:0] status, value;
    wait_status(ST_IDLE, 1'b1);
    status_read(status);
    if (status[ST_OVERRUN]) fail($sformatf("%s: OVERRUN survived core reset", what));
    reg_read(1, 1, value);
    if (value !== shadow_reg[1][1]) fail($sformatf("%s: shadow lost", what));
    commit_run(1'b0);
    traffic(5, FRAME);
    drain();
  endtask

  task automatic set_sticky();
    logic [31:0] status;
    bit accepted, full_rate;
    traffic(1, FRAME);
    core_wait(2);
    strobe(traffic_data(), accepted, full_rate);
    drain();
    model_stage_commit();
    ring_push(0, 1'b1, 1, 0);
    ring_push(0, 1'b1, 0, 32'h1);
    ring_flush();
    ring_poll(ST_COMMIT, 1'b0, 400, status);
    model_apply_commit();
    wait_status(ST_OVERRUN, 1'b1);
  endtask

  task automatic check_after_ring_reset(input string what);
    logic [31:0] status, value;
    ring_rx.delete();
    ring_settle();
    status_read(status);
    if (status[ST_REFUSED]) fail($sformatf("%s: REFUSED survived ring reset", what));
    reg_read(2, 9, value);
    if (value !== shadow_reg[2][9]) fail($sformatf("%s: shadow lost", what));
  endtask

  // Scan mode: the ring runs on core_clk and the ports drive both resets directly
  task automatic scan_mode_checks();
    logic [191:0] sampled;
    int           seen_at;
    drain();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_wait(3);
    core_monitor_on = 1'b0;
    ring_monitor_on = 1'b0;
    scan_mode = 1'b1;
    core_wait(4);

    // released straight from the port: the next edge takes act_in
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    sampled = act_in;
    core_wait(1);
    if (act_out !== sampled) fail($sformatf("scan mode: act_out %h after release, expected %h", act_out, sampled));
    core_wait(2);

    // ID read with the ring on core_clk
    ring_in_valid = 1'b1;
    ring_in_data  = ring_word(1'b0, 0, 1'b0, 3, 0);
    core_wait(1);
    ring_in_valid = 1'b0;
    seen_at = -1;
    for (int n = 1; n <= 3 * RING_LATENCY; n++) begin
      if (ring_out_valid === 1'b1 && seen_at < 0) begin
        seen_at = n;
        if (ring_out_data !== ring_word(1'b1, 0, 1'b0, 3, 32'h5F00 + LANES))
          fail($sformatf("scan mode: ID read came back as %h", ring_out_data));
      end
      core_wait(1);
    end
    if (seen_at != RING_LATENCY) fail($sformatf("scan mode: ring word back after %0d core_clk cycles", seen_at));

    // ring reset port low, ring_in ignored
    ring_rst_n = 1'b0;
    #(1.0);
    if (ring_out_valid !== 1'b0) fail("scan mode: ring_out_valid high with the ring reset port low");
    core_wait(2);
    ring_in_valid = 1'b1;
    ring_in_data  = ring_word(1'b0, 0, 1'b0, 3, 0);
    for (int n = 0; n < 3 * RING_LATENCY; n++) begin
      if (n == 4) ring_in_valid = 1'b0;
      if (ring_out_valid !== 1'b0) fail("scan mode: ring word passed with the ring reset port low");
      core_wait(1);
    end
    ring_rst_n = 1'b1;
    core_wait(2);

    // The clock is parked while the ring reset pulses, so only the reset can
    // clear the words in flight. With the clock running, the nodes held in
    // reset would flush them anyway.
    ring_in_valid = 1'b1;
    ring_in_data  = ring_word(1'b0, 0, 1'b0, 3, 0);
    core_wait(3);
    ring_in_valid = 1'b0;
    core_wait(1);
    core_clock_hold = 1'b1;
    #(core_period);
    ring_rst_n = 1'b0;
    #(3.0 * core_period);
    if (ring_out_valid !== 1'b0) fail("scan mode: ring_out_valid high during a ring reset");
    ring_rst_n = 1'b1;
    #(core_period);
    core_clock_hold = 1'b0;
    for (int n = 0; n < 2 * RING_LATENCY; n++) begin
      core_wait(1);
      if (ring_out_valid !== 1'b0) fail("scan mode: a word in flight survived the ring reset");
    end

    // asserted straight from the port, without waiting for an edge
    core_rst_n = 1'b0;
    #(1.0);
    if (act_out !== '0) fail("scan mode: act_out not cleared as the reset port fell");
    core_wait(2);
    ring_rst_n = 1'b0;
    core_wait(2);
    scan_mode = 1'b0;
    ring_wait(3);
    core_monitor_on = 1'b1;
    ring_monitor_on = 1'b1;
    ring_rx.delete();
    core_rst_n = 1'b1;
    ring_sync();
    ring_rst_n = 1'b1;
    ring_wait(4);
    ring_settle();
  endtask

  task automatic test_reset_min();
    core_reset_pulse(2);
    bring_up(1'b0);
    traffic(4, FRAME);

    // core alone
    set_sticky();
    fork
      traffic(4, FRAME);
      begin
        core_wait(13);
        core_reset_pulse(2);
      end
    join
    core_wait(4);
    check_after_core_reset("core reset alone");

    // ring alone, the core runs on
    set_sticky();
    fork
      traffic(12, FRAME);
      begin
        ring_sync();
        ring_reset_pulse(2);
      end
    join
    drain();
    check_after_ring_reset("ring reset alone");

    // both together
    set_sticky();
    traffic(2, FRAME);
    drain();
    ring_sync();
    #(3.0);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_wait(2);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_wait(4);
    check_after_ring_reset("both resets");
    check_after_core_reset("both resets");

    // overlapping, each order
    for (int order = 0; order < 2; order++) begin
      set_sticky();
      drain();
      core_wait(1);
      if (order == 0) core_rst_n = 1'b0;
      else ring_rst_n = 1'b0;
      core_wait(1);
      if (order == 0) ring_rst_n = 1'b0;
      else core_rst_n = 1'b0;
      ring_wait(1);
      core_wait(3);
      if (order == 0) core_rst_n = 1'b1;
      else ring_rst_n = 1'b1;
      ring_wait(2);
      if (order == 0) ring_rst_n = 1'b1;
      else core_rst_n = 1'b1;
      ring_wait(4);
      check_after_ring_reset("overlapping resets");
      check_after_core_reset("overlapping resets");
    end

    scan_mode_checks();
    commit_run(1'b1);
    traffic(6, FRAME);
    drain();
  endtask

  // One process per test keeps each generated function small
  bit unit_started = 1'b0;
  bit test_finished = 1'b0;

  initial begin
    wait (unit_started);
    case (test_name)
      "workload", "handover", "commit", "drift", "cross", "saturation", "ring", "maps", "bist",
      "reset_core", "reset_ring", "reset_min": ;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        test_finished = 1'b1;
      end
    endcase
  end

  initial begin
    wait (unit_started);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (unit_started);
    if (test_name == "handover") begin
      test_case_only("handover");
      directed_handover();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (unit_started);
    if (test_name == "commit") begin
      test_commit();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (unit_started);
    if (test_name == "drift") begin
      test_case_only("drift");
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (unit_started);
    if (test_name == "cross") begin
      test_case_only("cross");
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (unit_started);
    if (test_name == "saturation") begin
      test_saturation();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (unit_started);
    if (test_name == "ring") begin
      test_ring();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (unit_started);
    if (test_name == "maps") begin
      test_maps();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (unit_started);
    if (test_name == "bist") begin
      test_bist();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (unit_started);
    if (test_name == "reset_core") begin
      test_reset_core();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (unit_started);
    if (test_name == "reset_ring") begin
      test_reset_ring();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (unit_started);
    if (test_name == "reset_min") begin
      test_reset_min();
      test_finished = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // MAIN
  // ---------------------------------------------------------------------------
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    crosscheck = $test$plusargs("crosscheck");
    void'($urandom(seed));
    for (int c = 0; c < 16; c++) channel_offset[c] = longint'($urandom_range(0, 1 << 22)) - (1 << 21);
    for (int n = 0; n < 4; n++)
      for (int a = 0; a < 32; a++) begin
        shadow_reg[n][a] = '0;
        staged_reg[n][a] = '0;
        active_reg[n][a] = '0;
      end
    for (int l = 0; l < LANES; l++)
      for (int a = 0; a < 512; a++) begin
        map_grating[l][a] = '0;
        map_mirror[l][a]  = '0;
      end
    model_core_reset();
    for (int s = 0; s < 16; s++) begin
      m_last_tag[s] = 0;
      m_last_out[s] = 0;
      m_prev[s]     = 0;
      m_ramp_k[s]   = 0;
    end
    for (int p = 0; p < 8; p++) m_state[p] = 0;

    $display("test %s, core_clk %0.3f ns, ring_clk %0.1f ns", test_name, core_period, RING_PERIOD);
    start_unit();

    unit_started = 1'b1;
    wait (test_finished);

    drain();
    ring_wait(2 * RING_LATENCY);
    if (ring_rx.size() != 0) fail($sformatf("%0d ring words came back unasked", ring_rx.size()));
    if (test_name != "ring" && test_name != "maps" && test_name != "bist" && test_name != "reset_ring")
      check_latency();
    if (act_errors > 0) $display("act_out mismatched in %0d cycles", act_errors);
    finish_run();
  end

endmodule
