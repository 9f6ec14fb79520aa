`timescale 1ns/1ps

module tb_leucite_sfu;

  // SIZES AND TIMING
`ifdef SFU_LANES
  localparam int  LANES        = `SFU_LANES;
`else
  localparam int  LANES        = 2;
`endif
  localparam int  SLOTS        = 16 / LANES;
  localparam int  FRAME        = 16 / LANES;
  localparam int  PAIRS_LANE   = SLOTS / 2;
  localparam int  MACROS       = 2 * LANES;
  localparam int  SEL_BITS     = $clog2(MACROS);
  localparam int  MAP_NODE     = 2 + LANES;
  localparam int  RING_LATENCY = 3 + LANES;
  localparam int  LATENCY_GOAL = 32;
  localparam real RING_PERIOD  = 50.0;
  localparam real RING_PHASE   = 3.7;   // keeps ring edges off the core grid
  localparam real DRIVE_SKEW   = 1.0;
  localparam int  OPS_DEPTH    = 16384;
  localparam int  EXP_DEPTH    = 65536;
  localparam logic [31:0] ID_VALUE = 32'h5F30 + LANES;

  // At four lanes bist_dout is registered once more at the west edge.
  localparam int  BIST_READ_LATENCY = (LANES == 4) ? 4 : 3;

  // Cycle c after the COMMIT edge is the core edge in (c, c+1] periods after
  // it. A strobe in cycles 6 to FRAME + 2 carries the token, which is cycle
  // 6 alone at four lanes, so there the strobe held back over cycles 0 to 5
  // must not slip by a cycle through the margin.
  localparam real COMMIT_HOLD   = 6.0;                      // cycles in which strobes are held back
  localparam real COMMIT_MARGIN = (FRAME < 8) ? 0.01 : 0.1;  // ns
  localparam real CARRIER_WAIT  = (FRAME < 8) ? 4.0 : 6.0;   // case frames wait this long after the edge
  localparam int  CARRIER_GAP   = 8;                         // frame in cycle -2 to the carrier in cycle 6
  localparam int  EMPTY_GAP     = (FRAME < 8) ? 10 : 12;     // strobes across an empty frame

  // STATUS bits
  localparam int ST_IDLE        = 0;
  localparam int ST_OVERRUN     = 1;
  localparam int ST_COMMIT      = 2;
  localparam int ST_MAP         = 3;
  localparam int ST_REFUSED     = 4;
  localparam int ST_MAP_REFUSED = 5;
  localparam int ST_BIST        = 6;
  localparam int ST_SATURATED   = 7;

  // CASE OPCODES
  localparam int OP_END        = 0;
  localparam int OP_RING       = 1;
  localparam int OP_COMMIT     = 2;
  localparam int OP_FRAME      = 3;
  localparam int OP_MAPW       = 4;
  localparam int OP_CORE_RESET = 5;
  localparam int OP_EARLY      = 6;
  localparam int OP_WAIT_IDLE  = 7;
  localparam int OP_RING_RESET = 8;
  localparam int OP_READ       = 9;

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
  logic [SEL_BITS-1:0]  bist_sel = '0;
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

`ifdef SFU_LANES
  leucite_sfu_x4 dut (
`else
  leucite_sfu dut (
`endif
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
  string case_dir = (LANES == 4) ? "tests/cases/x4" : "tests/cases";  // +cases=DIR for a copy of the sources
  real   core_period = 8.51;
  int    errors = 0;
  real   watchdog_ns = 4.0e6;
  int    show_limit = 40;               // +show=N prints more failures

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  task automatic fail(input string msg);
    errors++;
    if (errors <= show_limit) $display("BENCH FAIL at %0.2f ns: %s", $realtime, msg);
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

  real ring_stretch = 0.0;              // added once to the low phase in progress

  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
      if (ring_stretch > 0.0) begin
        #(ring_stretch);
        ring_stretch = 0.0;
      end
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

  real          core_last_edge = 0.0;
  real          ring_edge_time [0:1023];  // ring edge n at n % 1024
  bit           ring_edge_live [0:1023];  // the ring domain was out of reset before edge n

  always @(posedge core_clk) begin
    bit was_reset;
    core_cycle++;
    core_last_edge = $realtime;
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
    ring_edge_time[int'(ring_cycle % 1024)] = $realtime;
    ring_edge_live[int'(ring_cycle % 1024)] = !was_reset;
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
      bist_sel  = SEL_BITS'($urandom);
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
  logic [31:0] shadow_reg [0:MAP_NODE-1][0:31];     // nodes ahead of the map node as the bench wrote them
  logic [31:0] staged_reg [0:MAP_NODE-1][0:31];     // snapshot taken with the COMMIT write
  logic [31:0] active_reg [0:MAP_NODE-1][0:31];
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

  // SATURATED MODEL
  // The core flag as seen from the ports: 0, 1, or 2 while the bench cannot
  // tell (a clear of a lone token somewhere in its window). Each change is
  // logged with the core edge that makes it, so a STATUS read can be checked
  // against the value its synchronizer sampled two ring edges earlier.
  localparam int SAT_SPAN = 6 + FRAME + LATENCY_GOAL;  // COMMIT edge to a lone token at stage O, at most

  typedef struct {
    real t;
    int  v;
  } sat_event_t;

  sat_event_t  sat_log [$];
  int          m_sat = 0;
  int          sat_clear = 0;            // clearing commit: 0 none, 1 staged, 2 on a frame, 3 token alone
  bit          sat_window = 1'b0;        // the core may have seen the staged commit
  bit          sat_window_clip = 1'b0;   // a clipped output came while the clear was unplaced
  real         sat_deadline = 0.0;
  real         sat_change_time = 0.0;
  longint      sat_change_ring = 0;      // ring edges before the last change
  int          sat_reads_high = 0;       // checked STATUS reads with SATURATED set
  int          sat_errors = 0;
  logic [15:0] last_clip_mask = '0;      // slots of the last modelled frame that clip
  longint      last_model_out [16];

  function automatic void sat_note(input real t, input int v);
    if (v == m_sat) return;
    m_sat = v;
    sat_log.push_back('{t, v});
    if (sat_log.size() > 512) void'(sat_log.pop_front());
    sat_change_time = t;
    sat_change_ring = ring_cycle - ((ring_last_edge > t) ? 1 : 0);
  endfunction

  function automatic int sat_at(input real t);
    for (int i = sat_log.size() - 1; i >= 0; i--)
      if (sat_log[i].t < t) return sat_log[i].v;
    return 2;
  endfunction

  // SATURATED in a STATUS read taken at ring edge n: the core flag before edge
  // n - 2, or 0 while the synchronizer refills after a ring reset
  function automatic int sat_expected(input longint n);
    if (n < 3) return 2;
    if (!ring_edge_live[int'((n - 1) % 1024)] || !ring_edge_live[int'((n - 2) % 1024)]) return 0;
    return sat_at(ring_edge_time[int'((n - 2) % 1024)]);
  endfunction

  // Once a core cycle: opens and closes the window of an unplaced clear. By
  // the timing rules the token is at stage O within SAT_SPAN cycles of the
  // COMMIT edge, alone or on a frame.
  function automatic void sat_tick();
    if (sat_clear == 1 && !sat_window && m_commit_edge < $realtime) begin
      sat_window      = 1'b1;
      sat_window_clip = 1'b0;
      sat_deadline    = m_commit_edge + real'(SAT_SPAN) * core_period;
      if (m_sat == 1) sat_note(m_commit_edge, 2);
    end
    if (sat_clear == 1 && !m_commit_pending) begin
      // dropped without reaching the core's model
      if (sat_window_clip) sat_note($realtime, 2);
      sat_clear  = 0;
      sat_window = 1'b0;
    end
    if (((sat_clear == 1 && sat_window) || sat_clear == 3) && $realtime >= sat_deadline) begin
      real t;
      t = sat_deadline;
      if (sat_log.size() > 0 && sat_log[sat_log.size() - 1].t > t) t = sat_log[sat_log.size() - 1].t;
      sat_note(t, sat_window_clip ? 2 : 0);
      sat_clear  = 0;
      sat_window = 1'b0;
    end
  endfunction

  // Outputs presented in the cycle that began at core_last_edge
  function automatic void sat_output(input bit clip, input bit clear);
    if (clear) begin
      sat_clear  = 0;
      sat_window = 1'b0;
      sat_note(core_last_edge, int'(clip));
    end else if (clip) begin
      if ((sat_clear == 1 && sat_window) || sat_clear == 3) begin
        sat_window_clip = 1'b1;
        sat_note(core_last_edge, 2);
      end else begin
        sat_note(core_last_edge, 1);
      end
    end
  endfunction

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
    if (node == 0) return (addr == 0) ? 32'h7 : 32'h0;
    if (node == 1) return (addr == 0) ? 32'hFFFF_FFFF : (addr == 1) ? 32'h00FF_FFFF : 32'h0;
    if (node >= 2 && node < MAP_NODE) begin
      if (addr < 2 * SLOTS) return addr[0] ? 32'h07FF_FFFF : 32'h0FFF_FFFF;
      if (addr >= 16 && addr < 16 + 2 * PAIRS_LANE) return 32'h0003_FFFF;
      return 32'h0;
    end
    if (node == MAP_NODE) begin
      if (addr == 0) return 32'h0003_11FF;
      if (addr == 1 || addr == 2) return 32'hFFFF_FFFF;
      return 32'h0;
    end
    return 32'h0;
  endfunction

  // Slots of one lane, and the last slot of every lane
  function automatic logic [15:0] lane_slots(input int lane);
    return 16'((32'h1 << SLOTS) - 1) << (SLOTS * lane);
  endfunction

  function automatic logic [15:0] last_slots();
    logic [15:0] mask = '0;
    for (int l = 0; l < LANES; l++) mask[SLOTS * l + SLOTS - 1] = 1'b1;
    return mask;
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
    for (int n = 0; n < MAP_NODE; n++)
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
    sat_clear        = 0;
    sat_window       = 1'b0;
    sat_window_clip  = 1'b0;
    sat_note($realtime, 0);
  endfunction

  // CONTROL bits 1 and 2, overrun_clear and saturated_clear
  function automatic bit clears_saturated(input logic [31:0] control);
    return control[1] | control[2];
  endfunction

  // A carrier frame places the SATURATED clear on its first outputs; a lone
  // token clears it by SAT_SPAN cycles after the COMMIT edge.
  function automatic void model_apply_commit(input bit carrier = 1'b0);
    bit old_run, new_run;
    old_run = active_reg[0][0][0];
    new_run = staged_reg[0][0][0];
    for (int n = 0; n < MAP_NODE; n++)
      for (int a = 0; a < 32; a++) active_reg[n][a] = staged_reg[n][a];
    if (!old_run && new_run) begin
      for (int s = 0; s < 16; s++) begin
        m_hist[s]   = 1'b0;
        m_weight[s] = 0;
      end
      m_last_accept = -100;
    end
    if (staged_reg[0][0][1]) m_overrun = 1'b0;
    if (clears_saturated(staged_reg[0][0]) && !carrier && sat_clear == 1) begin
      sat_clear = 3;
      if (!sat_window) begin
        sat_window      = 1'b1;
        sat_window_clip = 1'b0;
        sat_deadline    = $realtime;
      end
    end
    m_commit_pending = 1'b0;
  endfunction

  function automatic void model_stage_commit();
    for (int n = 0; n < MAP_NODE; n++)
      for (int a = 0; a < 32; a++) staged_reg[n][a] = shadow_reg[n][a];
    m_commit_pending = 1'b1;
    m_commit_edge    = 1.0e30;
    if (clears_saturated(staged_reg[0][0])) begin
      sat_clear       = 1;
      sat_window      = 1'b0;
      sat_window_clip = 1'b0;
    end
  endfunction

  // One frame of the lane arithmetic with the active settings
  function automatic void model_frame(input logic [767:0] data, output longint result [16],
                                      output bit flag [16], output bit clip [16]);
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
      clip[s]   = (result[s] != y[s] + rnd(m_offset[s] * m_weight[s], m_ramp_k[s]));
      flag[s]   = (m_weight[s] != 0);
      if (m_weight[s] > 0) m_weight[s]--;
      m_last_out[s] = result[s];
      m_last_tag[s] = chan[s];
      m_hist[s]     = 1'b1;
      m_prev[s]     = pos[s];
    end
  endfunction

  // MODEL SNAPSHOTS
  // A strobe in the free cycles of a commit window may or may not carry the
  // token. With commit_either set the model keeps both outcomes of that frame,
  // the outputs pick one, and strobes wait until they have.
  typedef struct {
    logic [31:0] active [0:MAP_NODE-1][0:31];
    bit          hist [16];
    int          last_tag [16];
    longint      last_out [16];
    longint      prev [16];
    longint      offset [16];
    longint      weight [16];
    int          ramp_k [16];
    longint      state [8];
    longint      q_last [8];
    longint      q_prev [8];
    bit          reseed_last [8];
    bit          commit_pending;
  } model_snapshot_t;

  model_snapshot_t snap_carried;
  model_snapshot_t snap_alone;
  bit              commit_either = 1'b0;
  bit              either_open = 1'b0;
  bit              either_carried_ok, either_alone_ok, either_failed;
  int              either_left = 0;
  int              either_carried = 0;
  int              either_alone = 0;

  function automatic void save_model(output model_snapshot_t snap);
    snap.active         = active_reg;
    snap.hist           = m_hist;
    snap.last_tag       = m_last_tag;
    snap.last_out       = m_last_out;
    snap.prev           = m_prev;
    snap.offset         = m_offset;
    snap.weight         = m_weight;
    snap.ramp_k         = m_ramp_k;
    snap.state          = m_state;
    snap.q_last         = m_q_last;
    snap.q_prev         = m_q_prev;
    snap.reseed_last    = m_reseed_last;
    snap.commit_pending = m_commit_pending;
  endfunction

  function automatic void load_model(input model_snapshot_t snap);
    active_reg       = snap.active;
    m_hist           = snap.hist;
    m_last_tag       = snap.last_tag;
    m_last_out       = snap.last_out;
    m_prev           = snap.prev;
    m_offset         = snap.offset;
    m_weight         = snap.weight;
    m_ramp_k         = snap.ramp_k;
    m_state          = snap.state;
    m_q_last         = snap.q_last;
    m_q_prev         = snap.q_prev;
    m_reseed_last    = snap.reseed_last;
    m_commit_pending = snap.commit_pending;
  endfunction

  // Once every output of the frame is out. Without the token on the frame it
  // entered alone while the strobes waited.
  function automatic void either_resolve();
    if (either_carried_ok) begin
      load_model(snap_carried);
      either_carried++;
    end else begin
      load_model(snap_alone);
      if (m_commit_pending) model_apply_commit();
      either_alone++;
    end
    either_open = 1'b0;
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
    bit         clip;
    bit         clear;        // first output of a frame that carries a SATURATED clear
    bit         either;       // the frame may or may not carry the token
    logic [39:0] alt_pos;     // outcome without the token
    bit         alt_flag;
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
    either_open    = 1'b0;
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
      bit clip_any, clear_any;
      clip_any  = 1'b0;
      clear_any = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (lane_q[l].size() == 0) begin
          fail($sformatf("lane %0d output slot %0d pos %h with no frame expected",
                         l, fus_slot[4*l +: 4], fus_pos[40*l +: 40]));
          continue;
        end
        e = lane_q[l].pop_front();
        clip_any  |= e.clip;
        clear_any |= e.clear;
        if (e.either) begin
          bit slot_ok;
          slot_ok = fus_slot[4*l +: 4] === 4'(e.slot);
          either_carried_ok &= slot_ok && fus_pos[40*l +: 40] === e.pos && fus_handover[e.slot] === e.flag;
          either_alone_ok   &= slot_ok && fus_pos[40*l +: 40] === e.alt_pos && fus_handover[e.slot] === e.alt_flag;
          if (!either_carried_ok && !either_alone_ok && !either_failed) begin
            fail($sformatf("frame %0d lane %0d: slot %0d pos %h flag %0b, which is neither the frame with the token (slot %0d pos %h flag %0b) nor the one without (pos %h flag %0b), or the earlier slots chose the other",
                           e.frame, l, fus_slot[4*l +: 4], fus_pos[40*l +: 40], fus_handover[e.slot], e.slot, e.pos,
                           e.flag, e.alt_pos, e.alt_flag));
            either_failed = 1'b1;
          end
          handover_model[e.slot] = either_carried_ok ? e.flag : e.alt_flag;
          either_left--;
          if (either_left == 0) either_resolve();
        end else begin
          if (fus_slot[4*l +: 4] !== 4'(e.slot) || fus_pos[40*l +: 40] !== e.pos)
            fail($sformatf("frame %0d lane %0d: slot %0d pos %h, expected slot %0d pos %h",
                           e.frame, l, fus_slot[4*l +: 4], fus_pos[40*l +: 40], e.slot, e.pos));
          handover_model[e.slot] = e.flag;
        end
        if (l == 0 && (e.slot % SLOTS) == 0) begin
          int latency;
          if (burst_left != 0) fail("new frame started before the previous one finished");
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
          if (sustained_watch && !frame_out_time.exists(e.frame)) frame_out_time[e.frame] = core_last_edge;
        end
      end
      if (burst_left > 0) burst_left--;
      if (sustained_watch) last_out_time = core_last_edge;
      sat_output(clip_any, clear_any);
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
    sat_tick();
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
  longint      rx_take [0:127];         // ring edge at which node 0 took each word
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
      rx_take[i] = sent[i] + 1;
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
  longint      poll_take;               // ring edge that took the matching read, -1 if none did

  initial forever begin
    wait (ring_job != ring_job_done);
    case (ring_job_kind)
      0: ring_flush_body();
      1: ring_send_raw_body();
      3: reset_stream_body();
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

  // Also the scoreboard of SATURATED, for a read taken at ring edge 'take'
  task automatic check_status_word(input logic [31:0] status, input longint take);
    int sat;
    if ($isunknown(status) || status[31:8] != '0)
      fail($sformatf("STATUS reads %h, unlisted bits set", status));
    sat = sat_expected(take);
    if (sat != 2 && status[ST_SATURATED] !== sat[0]) begin
      sat_errors++;
      if (sat_errors <= 5)
        fail($sformatf("STATUS %h taken at ring edge %0d: SATURATED %0b, but the core flag was %0b two ring edges earlier (last change at %0.2f ns)",
                       status, take, status[ST_SATURATED], sat[0], sat_change_time));
      else errors++;
    end
    if (status[ST_SATURATED] === 1'b1) sat_reads_high++;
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
    longint     take;
    bit_index = poll_bit;
    value     = poll_value;
    limit     = poll_limit;
    poll_take = -1;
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
        take = sent.pop_front();
        check_return(ring_word(1'b0, 0, 1'b0, 2, '0), take, '{item.cycle, {item.word[47:32], 32'h0}});
        take++;
        check_status_word(item.word[31:0], take);
        if (!done && item.word[bit_index] === value) begin
          done      = 1'b1;
          status    = item.word[31:0];
          poll_take = take;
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
    check_status_word(status, rx_take[0]);
  endtask

  task automatic write_all_config_body();
    cfg_push(0, 0, shadow_reg[0][0]);
    cfg_push(1, 0, shadow_reg[1][0]);
    cfg_push(1, 1, shadow_reg[1][1]);
    for (int l = 0; l < LANES; l++)
      for (int a = 0; a < 24; a++) cfg_push(2 + l, a, shadow_reg[2 + l][a]);
    ring_flush();
  endtask

  // Words that the next commit sends right behind its COMMIT, so that each
  // reaches its node while the commit is outstanding
  logic [47:0] behind_word [0:15];
  int          behind_count = 0;

  // Starts a commit and waits for it. Strobes may go on meanwhile: the model
  // takes the new settings with the first strobe after the COMMIT edge, or at
  // the end if none came.
  task automatic commit_run_body(input bit expect_clean);
    logic [31:0] status;
    int          read_index;
    model_stage_commit();
    ring_push(0, 1'b1, 1, $urandom);
    for (int k = 0; k < behind_count; k++) ring_push_word(behind_word[k]);
    ring_push(0, 1'b0, 2, $urandom);
    read_index = behind_count + 1;
    if (behind_count != 0) expect_clean = 1'b0;
    behind_count = 0;
    ring_flush();
    check_status_word(rx_word[read_index][31:0], rx_take[read_index]);
    if (rx_word[read_index][ST_COMMIT] !== 1'b1)
      fail($sformatf("STATUS %h right after COMMIT", rx_word[read_index][31:0]));
    ring_poll(ST_COMMIT, 1'b0, 400, status);
    if (either_open) wait (!either_open);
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
    return strobe_edge > m_commit_edge - core_period && strobe_edge < m_commit_edge + COMMIT_HOLD * core_period + COMMIT_MARGIN;
  endfunction

  task automatic wait_strobe_slot(input int gap);
    while (either_open) core_wait(1);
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

  // SUSTAINED TRAFFIC
  // Runs of accepted strobes exactly FRAME cycles apart, in the workload run.
  // The longest run, the first of equals, gives the window for power.
  bit     sustained_watch = 1'b0;
  longint run_first_frame = 0;
  int     run_length = 0;
  real    run_first_edge = 0.0;
  real    run_last_edge = 0.0;
  longint best_first_frame = 0;
  int     best_length = 0;
  real    best_first_edge = 0.0;
  real    best_last_edge = 0.0;
  real    frame_out_time [longint];     // first output of each frame
  real    last_out_time = 0.0;

  function automatic void sustained_close();
    if (run_length > 1)
      $display("full-rate frames %0d to %0d: strobes from %0.2f ns to %0.2f ns", run_first_frame,
               run_first_frame + run_length - 1, run_first_edge, run_last_edge);
    else if (run_length == 1)
      $display("frame %0d alone: strobe at %0.2f ns", run_first_frame, run_first_edge);
    if (run_length > best_length) begin
      best_first_frame = run_first_frame;
      best_length      = run_length;
      best_first_edge  = run_first_edge;
      best_last_edge   = run_last_edge;
    end
    run_length = 0;
  endfunction

  function automatic void sustained_note(input bit full_rate, input real edge_time);
    if (!full_rate || run_length == 0) begin
      sustained_close();
      run_first_frame = frames_queued;
      run_first_edge  = edge_time;
    end
    run_length++;
    run_last_edge = edge_time;
  endfunction

  // Drives one strobe in the current cycle and queues what it must produce
  task automatic strobe_body();
    real          strobe_edge;
    bit           carrier, accepted, full_rate, clear_here, either;
    int           window_cycle;
    longint       cycle;
    longint       result [16];
    bit           flag [16];
    bit           clip [16];
    longint       alt_result [16];
    bit           alt_flag [16];
    bit           alt_clip [16];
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
    window_cycle = carrier ? int'($ceil((strobe_edge - m_commit_edge) / core_period)) - 1 : -1;
    either      = commit_either && carrier && strobe_mode == 1 &&
                  ((window_cycle >= 0 && window_cycle <= 5) || window_cycle == FRAME + 3);
    accepted    = 1'b0;
    full_rate   = 1'b0;
    clear_here  = 1'b0;
    if (core_rst_sync || core_rst_n !== 1'b1 || m_bist || !active_reg[0][0][0]) begin
      accepted = 1'b0;
    end else if (core_cycle - m_last_accept < FRAME) begin
      m_overrun = 1'b1;
    end else begin
      accepted  = 1'b1;
      full_rate = (core_cycle - m_last_accept == FRAME);
      if (either) begin
        model_snapshot_t ahead;
        save_model(ahead);
        model_frame(data, alt_result, alt_flag, alt_clip);
        save_model(snap_alone);
        load_model(ahead);
      end
      if (carrier) begin
        clear_here = clears_saturated(staged_reg[0][0]) && sat_clear == 1;
        model_apply_commit(1'b1);
      end
      m_last_accept = core_cycle;
    end
    if (accepted && strobe_mode != 0) begin
      model_frame(data, result, flag, clip);
      if (either) begin
        save_model(snap_carried);
        either_open       = 1'b1;
        either_left       = 16;
        either_carried_ok = 1'b1;
        either_alone_ok   = 1'b1;
        either_failed     = 1'b0;
      end
      for (int s = 0; s < 16; s++) begin
        logic [47:0] line;
        last_clip_mask[s] = clip[s];
        last_model_out[s] = result[s];
        line = {3'b000, flag[s], 4'(s), result[s][39:0]};
        if (strobe_mode == 2) begin
          line = exps[strobe_exp_base + s];
          if (line[47:45] != 3'b000 || int'(line[43:40]) != s)
            fail($sformatf("case op %0d: expected line %0d is malformed: %h", strobe_pc, strobe_exp_base + s, line));
          else if (crosscheck && (line[39:0] !== result[s][39:0] || line[44] !== flag[s]))
            fail($sformatf("crosscheck op %0d slot %0d: case %h flag %0b, bench model %h flag %0b",
                           strobe_pc, s, line[39:0], line[44], result[s][39:0], flag[s]));
        end
        lane_q[s / SLOTS].push_back('{s, line[39:0], line[44], cycle, full_rate, frames_queued, clip[s],
                                      clear_here && (s % SLOTS == 0), either, alt_result[s][39:0], alt_flag[s]});
      end
      if (clear_here) sat_clear = 2;
    end else if (clear_here) begin
      sat_clear = 3;
    end
    if (accepted && sustained_watch) sustained_note(full_rate, strobe_edge);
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

  // Spacing gap, or drawn from gap to gap_max for each frame
  task automatic traffic_body(input int frames, input int gap, input int gap_max);
    repeat (frames) begin
      wait_strobe_slot((gap_max > gap) ? int'($urandom_range(gap, gap_max)) : gap);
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
  int          arg_frames, arg_gap, arg_gap_max;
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
      0: traffic_body(arg_frames, arg_gap, arg_gap_max);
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
    arg_frames  = frames;
    arg_gap     = gap;
    arg_gap_max = gap;
    core_service(0);
  endtask

  task automatic traffic_spaced(input int frames, input int gap, input int gap_max);
    arg_frames  = frames;
    arg_gap     = gap;
    arg_gap_max = gap_max;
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
    if (node < MAP_NODE && addr < 32) shadow_reg[node][addr] = w[31:0] & reg_mask(node, addr);
  endfunction

  task automatic case_frame(input logic [767:0] data, input int exp_base, input int gap, input int pc);
    // The case expects a commit to land on this frame, so the strobe waits until it must carry the token.
    if (commit_busy && !m_commit_pending) begin
      wait (m_commit_pending || !commit_busy);
    end
    if (commit_busy && m_commit_pending) begin
      wait (m_commit_edge < 1.0e29 || !m_commit_pending);
      if (m_commit_pending) wait_until(m_commit_edge + CARRIER_WAIT * core_period);
    end
    wait_strobe_slot(gap);
    strobe_exp_base = exp_base;
    strobe_pc       = pc;
    strobe_run(data, 2);
    if (!strobe_accepted) fail($sformatf("case op %0d: the bench model would not accept this frame", pc));
  endtask

  task automatic play_case(input string name);
    string       ops_file, exp_file;
    int          fd, pc, exp_index, frames, errors_before;
    logic [3:0]  op;
    logic [27:0] arg;
    logic [31:0] status;
    ops_file = {case_dir, "/", name, ".ops.hex"};
    exp_file = {case_dir, "/", name, ".exp.hex"};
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
    errors_before = errors;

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

        // with bit 1, the ring words that follow go behind the COMMIT
        OP_COMMIT: begin
          behind_count = 0;
          while (arg[1] && pc + 1 < OPS_DEPTH && int'(ops[pc + 1][831:828]) == OP_RING && behind_count < 16) begin
            pc++;
            behind_word[behind_count] = ops[pc][47:0];
            behind_count++;
          end
          if (arg[1] && behind_count == 0) fail($sformatf("case op %0d: COMMIT with no words behind it", pc));
          commit_background(arg[0]);
        end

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

        OP_RING_RESET: begin
          ring_reset_pulse((arg < 2) ? 2 : int'(arg));
          ring_rx.delete();
          ring_settle();
        end

        // Read once every output is out and the status synchronizer has
        // caught up, so the value is the frame-level model's
        OP_READ: begin
          logic [47:0] word;
          logic [31:0] expected, mask, value;
          word     = ops[pc][47:0];
          expected = ops[pc][79:48];
          mask     = ops[pc][111:80];
          if (word[47] || word[43] || mask == '0) fail($sformatf("case op %0d: malformed read %h", pc, ops[pc][111:0]));
          drain();
          ring_wait(4);
          ring_push_word(word);
          ring_flush();
          value = rx_word[0][31:0];
          if (word[46:44] == 3'd0 && word[42:32] == 11'd2) check_status_word(value, rx_take[0]);
          if ((value & mask) !== (expected & mask))
            fail($sformatf("case %s op %0d: register %0d:%h reads %h, expected %h in bits %h",
                           name, pc, word[46:44], word[42:32], value, expected, mask));
        end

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
    $display("case %s: %0d frames, %0d operations, %0d errors", name, frames, pc, errors - errors_before);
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
    bist_sel  = SEL_BITS'(sel);
    bist_men  = 1'b1;
    bist_wen  = write;
    bist_ren  = !write;
    bist_addr = 9'(addr);
    bist_din  = din;
    bist_bm   = bm;
    if (write) bist_model_write(sel, addr, din, bm);
    else bist_q.push_back('{core_cycle + BIST_READ_LATENCY, map_model(sel / 2, sel[0], addr)});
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
  // SATURATION HELPERS
  // Grating word 0 of each lane adds 0x7FFF and word 1 adds -0x8000, so a
  // position within that distance of a 40-bit limit clips in a slot that
  // reads it. Identity route, no other correction, alpha and gain 0.
  // ---------------------------------------------------------------------------
  localparam longint TOP40    = 64'sd549_755_813_887;
  localparam longint BOTTOM40 = -64'sd549_755_813_888;
  localparam logic [63:0] WORD_HIGH = {4{16'h7FFF}};
  localparam logic [63:0] WORD_LOW  = {4{16'h8000}};

  // clears: bit 0 overrun_clear, bit 1 saturated_clear
  function automatic void sat_settings(input logic [15:0] g_mask, input int word, input logic [1:0] clears);
    shadow_reg[0][0] = {29'h0, clears, 1'b1};
    shadow_reg[1][0] = 32'h0;
    shadow_reg[1][1] = 32'h0;
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < SLOTS; i++) begin
        shadow_reg[2 + l][2*i]     = {4'h0, g_mask[l*SLOTS + i], 9'(word), 18'h0};
        shadow_reg[2 + l][2*i + 1] = 32'h0;
      end
      for (int a = 16; a < 16 + 2 * PAIRS_LANE; a++) shadow_reg[2 + l][a] = 32'h0;
    end
  endfunction

  function automatic logic [767:0] sat_data(input longint cold, input longint hot, input logic [15:0] hot_mask);
    logic [767:0] data;
    data = '0;
    for (int c = 0; c < 16; c++) data[48*c +: 40] = hot_mask[c] ? hot[39:0] : cold[39:0];
    return data;
  endfunction

  task automatic sat_commit(input logic [15:0] g_mask, input int word, input logic [1:0] clears);
    sat_settings(g_mask, word, clears);
    write_all_config();
    commit_run(1'b1);
  endtask

  // Run off, the two map words written in each lane, then run on with no
  // correction and the flag cleared
  task automatic sat_start();
    logic [31:0] status;
    drain();
    shadow_reg[0][0] = 32'h0;
    write_all_config();
    commit_run(1'b1);
    wait_status(ST_IDLE, 1'b1);
    for (int l = 0; l < LANES; l++) begin
      map_write(l, 1'b0, 0, WORD_HIGH, status);
      if (status[ST_MAP_REFUSED]) fail($sformatf("saturation set-up: map write refused, STATUS %h", status));
      map_write(l, 1'b0, 1, WORD_LOW, status);
      if (status[ST_MAP_REFUSED]) fail($sformatf("saturation set-up: map write refused, STATUS %h", status));
      map_grating[l][0] = WORD_HIGH;
      map_grating[l][1] = WORD_LOW;
    end
    sat_commit(16'h0, 0, 1'b1);
  endtask

  // One frame: channels in hot_mask at 'hot', the others at 'cold'. The bench
  // model must clip exactly the slots in clip_mask, or the set-up is wrong.
  task automatic sat_frame(input longint cold, input longint hot, input logic [15:0] hot_mask,
                           input logic [15:0] clip_mask, input string what);
    wait_strobe_slot(FRAME);
    model_strobe(sat_data(cold, hot, hot_mask));
    if (!strobe_accepted) fail($sformatf("%s: bench model refused the frame", what));
    else if (last_clip_mask !== clip_mask)
      fail($sformatf("%s: bench set-up clips slots %h, meant %h", what, last_clip_mask, clip_mask));
  endtask

  task automatic sat_traffic(input int frames, input longint hot);
    repeat (frames) begin
      wait_strobe_slot(FRAME);
      model_strobe(sat_data(0, hot, 16'hFFFF));
    end
  endtask

  // STATUS once every output is out and the synchronizer has passed the flag
  task automatic sat_check(input bit expected, input string what);
    logic [31:0] status;
    drain();
    ring_wait(4);
    status_read(status);
    if (status[ST_SATURATED] !== expected)
      fail($sformatf("%s: STATUS %h, SATURATED should be %0b", what, status, expected));
  endtask

  // Ring edges from the core edge that changed the flag to the first STATUS
  // read showing it: two synchronizer flops, then the read edge
  task automatic sat_lag_check(input string what);
    longint lag;
    lag = poll_take - sat_change_ring;
    $display("%s: STATUS followed the core flag at ring edge %0d after its change", what, lag);
    if (lag != 3)
      fail($sformatf("%s: STATUS showed the change of SATURATED at ring edge %0d after the core edge of the change, expected 3 (two synchronizer flops and the read)",
                     what, lag));
  endtask

  // A clipped frame in one lane at one sign sets the flag; the other lane
  // sits just inside the same limit uncorrected.
  task automatic sat_set_case(input int lane, input bit low);
    logic [15:0] lane_mask;
    logic [31:0] status;
    string       what;
    if (low) what = $sformatf("lane %0d clipped low", lane);
    else what = $sformatf("lane %0d clipped high", lane);
    lane_mask = lane_slots(lane);
    sat_commit(lane_mask, int'(low), 1'b1);
    sat_check(1'b0, {what, ": SATURATED not cleared by a commit with overrun_clear"});
    fork
      ring_poll(ST_SATURATED, 1'b1, 40, status);
      sat_frame(0, low ? BOTTOM40 + 32767 : TOP40 - 32766, 16'hFFFF, lane_mask, what);
    join
    if (poll_take < 0 || status[ST_SATURATED] !== 1'b1)
      fail($sformatf("%s: SATURATED not set by the clipped outputs", what));
    else sat_lag_check(what);
    sat_check(1'b1, what);
  endtask

  // A frame whose outputs land exactly on a limit without clipping
  task automatic sat_limit_frame(input longint position, input longint limit, input string what);
    sat_frame(0, position, 16'hFFFF, 16'h0, what);
    for (int s = 0; s < 16; s++)
      if (last_model_out[s] != limit)
        fail($sformatf("%s: bench set-up gives slot %0d output %0d, meant %0d", what, s, last_model_out[s], limit));
  endtask

  // Clearing commit whose COMMIT edge falls between two frames at full rate:
  // the first is ahead of the token, the second carries it. STATUS is read at
  // every ring edge from the COMMIT on.
  task automatic sat_token_case(input logic [15:0] ahead, input logic [15:0] own, input bit final_value,
                                input string what, input logic [1:0] clears = 2'b01);
    real         commit_edge;
    logic [31:0] status;
    int          high;
    sat_settings(16'hFFFF, 0, clears);
    write_all_config();
    drain();
    model_stage_commit();
    ring_push(0, 1'b0, 3, $urandom);
    ring_push(0, 1'b1, 1, $urandom);
    for (int k = 0; k < 14; k++) ring_push(0, 1'b0, 2, $urandom);
    ring_flush_background();
    commit_edge = word_edge[0] + RING_PERIOD;
    wait_until(commit_edge - 2.5 * core_period + DRIVE_SKEW);
    sat_frame(0, TOP40 - 10, ahead, ahead, {what, ", frame ahead of the token"});
    if (!m_commit_pending) fail($sformatf("%s: bench placed the token on the frame ahead", what));
    sat_frame(0, TOP40 - 10, own, own, {what, ", frame with the token"});
    if (m_commit_pending) fail($sformatf("%s: bench did not place the token on the second frame", what));
    wait_ring_free();
    sat_reads_high = 0;
    for (int k = 2; k < 16; k++) check_status_word(rx_word[k][31:0], rx_take[k]);
    high = sat_reads_high;
    $display("%s: %0d of 14 STATUS reads from the COMMIT on showed SATURATED", what, high);
    ring_poll(ST_COMMIT, 1'b0, 400, status);
    if (ahead != '0 && high == 0)
      fail($sformatf("%s: no STATUS read showed SATURATED between the clipped outputs of the frame ahead and the token at stage O",
                     what));
    sat_check(final_value, what);
  endtask

  // A strobe 'gap' cycles after the one driven in cycle 'after', which the
  // overrun interval drops
  task automatic sat_drop(input longint after, input int gap, input string what);
    bit accepted, full_rate;
    while (core_cycle - after < gap) core_wait(1);
    strobe(sat_data(0, 0, 16'h0), accepted, full_rate);
    if (accepted) fail($sformatf("%s: bench placed the dropped strobe outside the overrun interval", what));
  endtask

  task automatic overrun_check(input bit expected, input string what);
    logic [31:0] status;
    ring_wait(4);
    status_read(status);
    if (status[ST_OVERRUN] !== expected)
      fail($sformatf("%s: STATUS %h, OVERRUN should be %0b", what, status, expected));
  endtask

  // Commit with saturated_clear alone, with a clipped frame before its COMMIT
  // edge and a strobe dropped 'gap' cycles after that frame or after the
  // carrier. The carrier comes 6 or 7 cycles after the edge, or, for a lone
  // token, only once the commit is done. OVERRUN must end set and SATURATED
  // clear wherever the drop falls against the token's entry.
  task automatic sat_drop_case(input int gap, input bit after, input bit alone);
    logic [31:0] status;
    real         commit_edge;
    longint      first_cycle;
    string       what;
    if (alone) what = $sformatf("strobe dropped %0d cycles after the frame ahead of a lone saturated_clear token", gap);
    else if (after) what = $sformatf("strobe dropped %0d cycles after the carrier of saturated_clear", gap);
    else what = $sformatf("strobe dropped %0d cycles after the frame ahead of a saturated_clear carrier", gap);
    sat_commit(16'hFFFF, 0, 2'b01);
    sat_settings(16'hFFFF, 0, 2'b10);
    write_all_config();
    drain();
    model_stage_commit();
    ring_push(0, 1'b0, 3, $urandom);
    ring_push(0, 1'b1, 1, $urandom);
    ring_flush_background();
    commit_edge = word_edge[0] + RING_PERIOD;
    wait_until(commit_edge - 2.5 * core_period + DRIVE_SKEW);
    sat_frame(0, TOP40 - 10, 16'hFFFF, 16'hFFFF, {what, ", frame ahead"});
    first_cycle = last_strobe_cycle;
    if (!m_commit_pending) fail($sformatf("%s: bench placed the token on the frame ahead", what));
    if (!after) sat_drop(first_cycle, gap, what);
    if (!alone) begin
      while (core_cycle - first_cycle < CARRIER_GAP) core_wait(1);
      model_strobe(sat_data(0, 0, 16'h0));
      if (m_commit_pending) fail($sformatf("%s: bench did not place the token on the carrier", what));
      if (after) sat_drop(last_strobe_cycle, gap, what);
    end
    wait_ring_free();
    ring_poll(ST_COMMIT, 1'b0, 400, status);
    if (m_commit_pending) model_apply_commit();
    if (alone) sat_frame(0, 0, 16'h0, 16'h0, {what, ", frame after the commit"});
    sat_check(1'b0, what);
    overrun_check(1'b1, what);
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

  // The power window runs from the first output of the longest full-rate run,
  // when every stage holds a frame, to FRAME cycles after its last strobe,
  // when the last frame has entered the lanes.
  task automatic test_workload();
    real start_ns, end_ns;
    sustained_watch = 1'b1;
    play_case("workload");
    sustained_close();
    sustained_watch = 1'b0;
    report_figures();
    $display("workload: last output at %0.2f ns", last_out_time);
    if (best_length < 2 || !frame_out_time.exists(best_first_frame)) begin
      fail("no run of full-rate frames for the power window");
    end else begin
      start_ns = frame_out_time[best_first_frame];
      end_ns   = best_last_edge + real'(FRAME) * core_period;
      $display("sustained window: frames %0d to %0d, from the first output at %0.2f ns to %0d cycles after the last strobe, %0.2f ns",
               best_first_frame, best_first_frame + best_length - 1, start_ns, FRAME, end_ns);
      $display("FIGURE sustained_start_ns %0d", longint'($ceil(start_ns)));
      $display("FIGURE sustained_end_ns %0d", longint'($floor(end_ns)));
    end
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
      if (n % 2 == 0) for (int a = 1; a < 2 * SLOTS; a += 2) shadow_reg[2][a][3:0] = 4'($urandom_range(0, 5));
      write_all_config();
      commit_run(1'b1);
      traffic(12, FRAME);
    end
    drain();
  endtask

  // Bumpless transfer seen from the ports alone. The first output of a slot
  // whose handover flag rises must repeat its output of the frame before.
  // Commits land on free-running strobes, so the model cannot tell which frame
  // carries the token and its output check is off for this stretch.
  bit          bumpless_on = 1'b0;
  bit          bumpless_seen [16];
  bit          bumpless_flag [16];
  logic [39:0] bumpless_out [16];
  longint      bumpless_cycle [16];
  int          bumpless_starts [longint];   // handover starts by spacing

  always @(negedge core_clk) begin
    if (bumpless_on && core_zero) begin
      for (int s = 0; s < 16; s++) bumpless_seen[s] = 1'b0;
    end else if (bumpless_on) begin
      for (int l = 0; l < LANES; l++) begin
        int          s;
        logic [39:0] pos;
        longint      spacing;
        if (fus_valid[l] !== 1'b1) continue;
        s   = int'(fus_slot[4*l +: 4]);
        pos = fus_pos[40*l +: 40];
        if (bumpless_seen[s] && !bumpless_flag[s] && fus_handover[s] === 1'b1) begin
          spacing = core_cycle - bumpless_cycle[s];
          if (bumpless_starts.exists(spacing)) bumpless_starts[spacing]++;
          else bumpless_starts[spacing] = 1;
          if (pos !== bumpless_out[s] && pos !== TOP40[39:0] && pos !== BOTTOM40[39:0])
            fail($sformatf("slot %0d: handover starts with pos %h, its last output %h, %0d cycles earlier",
                           s, pos, bumpless_out[s], spacing));
        end
        bumpless_seen[s]  = 1'b1;
        bumpless_flag[s]  = fus_handover[s];
        bumpless_out[s]   = pos;
        bumpless_cycle[s] = core_cycle;
      end
    end
  end

  // New tables under unbroken traffic, first at FRAME spacing, then at
  // FRAME + 1. Ramps of at most 8 frames end before the next table lands, so
  // every change of source raises the flag again.
  task automatic bumpless_transfer();
    bit          stop, accepted, full_rate;
    logic [31:0] status;
    int          total, at_frame, at_next;
    core_reset_pulse(3);
    random_settings(1'b1, 3, 1'b0);
    write_all_config();
    commit_run(1'b1);
    traffic(4, FRAME);
    drain();

    core_monitor_on = 1'b0;
    bumpless_on     = 1'b1;
    traffic_guard   = 1'b0;
    for (int gap = FRAME; gap <= FRAME + 1; gap++) begin
      stop = 1'b0;
      fork
        while (!stop) begin
          wait_strobe_slot(gap);
          strobe(traffic_data(), accepted, full_rate);
          if (!accepted) fail($sformatf("bumpless: strobe at %0d-cycle spacing refused", gap));
        end
        begin
          core_wait(4 * FRAME);
          for (int n = 0; n < 5; n++) begin
            shadow_reg[1][0] = $urandom;
            shadow_reg[1][1] = $urandom & 32'hFF_FFFF;
            reg_write(1, 0, shadow_reg[1][0]);
            reg_write(1, 1, shadow_reg[1][1]);
            commit_run(1'b1);
            core_wait(8 * FRAME);
          end
          stop = 1'b1;
        end
      join
    end
    core_wait(LATENCY_GOAL + 2 * FRAME);
    traffic_guard   = 1'b1;
    bumpless_on     = 1'b0;

    status_read(status);
    if (status[ST_OVERRUN] || status[ST_SATURATED])
      fail($sformatf("bumpless: STATUS %h after traffic at FRAME and FRAME + 1 spacing", status));
    total    = 0;
    at_frame = bumpless_starts.exists(FRAME) ? bumpless_starts[FRAME] : 0;
    at_next  = bumpless_starts.exists(FRAME + 1) ? bumpless_starts[FRAME + 1] : 0;
    foreach (bumpless_starts[spacing]) total += bumpless_starts[spacing];
    $display("bumpless: %0d handover starts checked, %0d at spacing %0d, %0d at spacing %0d",
             total, at_frame, FRAME, at_next, FRAME + 1);
    if (at_frame == 0 || at_next == 0) fail("bumpless: no handover start at one of the two spacings");

    // The model missed every frame above, so it starts again from reset.
    core_wait(1);
    core_monitor_on = 1'b1;
    core_reset_pulse(3);
    bring_up(1'b0);
    traffic(4, FRAME);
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
  // it. The second strobe follows exactly EMPTY_GAP cycles after the first.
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

    while (core_cycle - first_cycle < EMPTY_GAP) core_wait(1);
    if (token_alone && m_commit_pending) model_apply_commit();
    second_sample = $realtime - DRIVE_SKEW + core_period / 2.0;
    model_strobe(traffic_data());
    second_cycle = last_strobe_cycle;
    second_edge  = int'($floor((second_sample - commit_edge) / core_period)) + 1;
    if (!strobe_accepted) fail($sformatf("lead %0d: bench model refused the second strobe", lead));

    // placement checks on the bench itself
    if (second_cycle - first_cycle != EMPTY_GAP)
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
    alone = 1'b1;
    for (int l = 0; l < LANES; l++) if (lane_q[l].size() != SLOTS) alone = 1'b0;
    if (alone) begin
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
      fail($sformatf("lead %0d: strobe in cycle %0d (core edge %0d after the COMMIT edge), %0d cycles after the strobe accepted in cycle %0d, produced no output; token %s",
                     lead, second_cycle + 1, second_edge, EMPTY_GAP, first_cycle + 1, token));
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
      fail($sformatf("lead %0d: OVERRUN %b after strobes %0d cycles apart across a commit (model %b)",
                     lead, status[ST_OVERRUN], EMPTY_GAP, m_overrun));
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

  // Drift loop at strobe spacings of FRAME to FRAME + 5 cycles. Each spacing
  // starts with a new table, so the pairs reseed and the next frame must
  // apply a ratio of 0. Small gains keep the ratio unsaturated, so that a
  // ratio one frame too old changes the outputs.
  task automatic drift_spacings();
    int errors_start;
    core_reset_pulse(3);
    random_settings(1'b1, 3, 1'b0);
    for (int l = 0; l < LANES; l++)
      for (int j = 0; j < PAIRS_LANE; j++) shadow_reg[2 + l][17 + 2*j] = {14'h0, 18'(-$urandom_range(1, 100))};
    write_all_config();
    commit_run(1'b1);
    traffic(4, FRAME);
    for (int gap = FRAME; gap <= FRAME + 5; gap++) begin
      drain();
      errors_start = errors;
      shadow_reg[1][0] = $urandom;
      shadow_reg[1][1] = $urandom & 32'hFF_FFFF;
      write_all_config();
      commit_run(1'b1);
      traffic(10, gap);
      drain();
      $display("drift at %0d-cycle spacing after a reseed: %0d errors", gap, errors - errors_start);
    end

    // one pair at a time: cell r of the last network column swaps the two
    // slots of pair r, so only that pair reseeds
    for (int pair = 0; pair < 8; pair++) begin
      int gap;
      gap = FRAME + pair % 6;
      drain();
      errors_start = errors;
      shadow_reg[1][1][16 + pair] = ~shadow_reg[1][1][16 + pair];
      write_all_config();
      commit_run(1'b1);
      traffic(6, gap);
      drain();
      $display("drift after a reseed of pair %0d alone, %0d-cycle spacing: %0d errors", pair, gap, errors - errors_start);
    end

    // spacings mixed frame by frame
    errors_start = errors;
    traffic_spaced(60, FRAME, FRAME + 5);
    drain();
    $display("drift at spacings of %0d to %0d cycles mixed: %0d errors", FRAME, FRAME + 5, errors - errors_start);
  endtask

  // Route changes committed under full-rate traffic with the COMMIT edge at
  // every phase of the frame. The first strobe after the edge falls in a
  // free cycle of the window, and the outputs show whether it took the token.
  // The traffic start moves by a cycle each time, because the COMMIT edge is
  // a ring_clk edge and keeps its phase to core_clk when the ring period is
  // close to a whole number of core cycles (7 at 7.14 ns).
  task automatic commit_full_rate();
    traffic_guard = 1'b0;
    commit_either = 1'b1;
    for (int n = 0; n < 8; n++) begin
      cfg_push(1, 0, $urandom);
      cfg_push(1, 1, $urandom);
      ring_flush();
      fork
        begin
          core_wait(n);
          traffic(8, FRAME);
        end
        commit_run(1'b1);
      join
    end
    drain();
    commit_either = 1'b0;
    traffic_guard = 1'b1;
    $display("route changes under full-rate traffic: %0d frames in a free cycle of the commit window took the token, %0d did not",
             either_carried, either_alone);
    if (either_carried + either_alone == 0) fail("bench: no strobe fell in a free cycle of a commit window");
  endtask

  // COMMIT WINDOW SWEEP
  // One strobe per commit, in each cycle from just before the COMMIT edge to
  // past the window, with the COMMIT edge moved across the core_clk period.
  // The commit switches run off and moves every slot to the other source of
  // its pair, with ramps of one frame. The outputs tell the three outcomes
  // apart: no handover flag when the strobe went ahead of the token, every
  // flag when it carried the token, and no output when the token had entered
  // alone and the strobe found run off.
  localparam int TOKEN_AHEAD   = 0;
  localparam int TOKEN_CARRIED = 1;
  localparam int TOKEN_ALONE   = 2;

  bit window_watch = 1'b0;
  int window_outputs = 0;
  int window_partial = 0;

  always @(negedge core_clk) begin
    if (window_watch && fus_valid === '1) window_outputs++;
    else if (window_watch && fus_valid !== '0) window_partial++;
  end

  function automatic bit window_allows(input int cycle, input int outcome);
    if (cycle < 0) return outcome == TOKEN_AHEAD;
    if (cycle <= 5) return outcome != TOKEN_ALONE;
    if (cycle <= FRAME + 2) return outcome == TOKEN_CARRIED;
    if (cycle == FRAME + 3) return outcome != TOKEN_AHEAD;
    return outcome == TOKEN_ALONE;
  endfunction

  task automatic commit_window_probe(input real phase, input int cycle, output int outcome);
    real         ring_edge, lag, stretch, commit_edge, sample, driven;
    longint      strobe_cycle;
    bit          accepted, full_rate;
    logic [31:0] status;
    logic [15:0] flags;

    shadow_reg[0][0] = 32'h0;
    shadow_reg[1][1] ^= 32'hFF_0000;
    cfg_push(0, 0, shadow_reg[0][0]);
    cfg_push(1, 1, shadow_reg[1][1]);
    ring_flush();

    // stretch the ring cycle in progress so that the COMMIT edge, two ring
    // edges on, lands at the phase
    ring_sync();
    ring_edge = $realtime - DRIVE_SKEW + RING_PERIOD / 2.0 + RING_PERIOD;
    lag       = ring_edge - core_last_edge;
    lag       = lag - core_period * $floor(lag / core_period);
    stretch   = phase - lag;
    if (stretch < 0.0) stretch += core_period;
    stretch      = $floor(stretch * 1000.0 + 0.5) / 1000.0;
    ring_stretch = stretch;
    commit_edge  = ring_edge + stretch;
    ring_push(0, 1'b1, 1, $urandom);
    ring_flush_background();
    if (commit_write_edge < commit_edge - 0.0005 || commit_write_edge > commit_edge + 0.0005)
      fail($sformatf("bench: COMMIT taken at %0.3f ns, placed for %0.3f ns", commit_write_edge, commit_edge));

    // the strobe sampled at the core edge in cycle 'cycle' after the COMMIT edge
    sample = commit_edge - phase + real'(cycle + 1) * core_period;
    while ($realtime < sample - core_period / 2.0) core_wait(1);
    driven = $realtime - DRIVE_SKEW + core_period / 2.0;
    if (driven < sample - 0.01 || driven > sample + 0.01)
      fail($sformatf("bench: strobe for cycle %0d sampled at %0.3f ns, expected %0.3f ns", cycle, driven, sample));
    window_outputs = 0;
    window_partial = 0;
    window_watch   = 1'b1;
    strobe_cycle   = core_cycle;
    strobe(traffic_data(), accepted, full_rate);
    wait_ring_free();
    ring_poll(ST_COMMIT, 1'b0, 400, status);
    while (core_cycle < strobe_cycle + LATENCY_GOAL + 2) core_wait(1);
    window_watch = 1'b0;
    flags        = fus_handover;

    outcome = -1;
    if (window_partial != 0 || (window_outputs != 0 && window_outputs != SLOTS))
      fail($sformatf("commit window, cycle %0d: %0d full and %0d partial output cycles from one strobe",
                     cycle, window_outputs, window_partial));
    else if (window_outputs == 0) outcome = TOKEN_ALONE;
    else if (flags === 16'hFFFF) outcome = TOKEN_CARRIED;
    else if (flags === 16'h0000) outcome = TOKEN_AHEAD;
    else fail($sformatf("commit window, cycle %0d: handover flags %h, a frame with parts of both tables", cycle, flags));
    if (outcome >= 0 && !window_allows(cycle, outcome)) begin
      string what;
      if (outcome == TOKEN_AHEAD) what = "went ahead of the token";
      else if (outcome == TOKEN_CARRIED) what = "carried the token";
      else what = "was ignored, the token had entered alone";
      fail($sformatf("commit window: COMMIT edge %0.3f ns after a core edge, strobe in cycle %0d %s",
                     phase, cycle, what));
    end

    // run back on, then one frame so that the next probe's frame has history
    shadow_reg[0][0] = 32'h1;
    cfg_push(0, 0, shadow_reg[0][0]);
    ring_flush();
    commit_run(1'b1);
    strobe(traffic_data(), accepted, full_rate);
    if (!accepted) fail("bench: the model refused the frame after run came back on");
    core_wait(LATENCY_GOAL + 2);
  endtask

  task automatic commit_window_sweep();
    int    outcome, first_carried, last_carried, low_all, high_all;
    int    seen [3];
    string marks;
    core_reset_pulse(3);
    random_settings(1'b1, 0, 1'b0);
    write_all_config();
    commit_run(1'b1);
    traffic(2, FRAME);
    drain();

    core_monitor_on = 1'b0;
    low_all  = 99;
    high_all = -99;
    seen     = '{0, 0, 0};
    for (int p = 0; p < 6; p++) begin
      real phase;
      phase = (p == 0) ? 0.002 : (p == 5) ? core_period - 0.002 : core_period * real'(p) / 5.0;
      first_carried = 99;
      last_carried  = -99;
      marks         = "";
      for (int cycle = -1; cycle <= FRAME + 4; cycle++) begin
        commit_window_probe(phase, cycle, outcome);
        if (outcome < 0) begin
          marks = {marks, " ?"};
          continue;
        end
        seen[outcome]++;
        if (outcome == TOKEN_CARRIED) begin
          if (first_carried == 99) first_carried = cycle;
          last_carried = cycle;
        end
        if (outcome == TOKEN_AHEAD) marks = {marks, " a"};
        else if (outcome == TOKEN_CARRIED) marks = {marks, " T"};
        else marks = {marks, " -"};
      end
      if (first_carried < low_all) low_all = first_carried;
      if (last_carried > high_all) high_all = last_carried;
      $display("commit window, COMMIT edge %0.3f ns after a core edge, cycles -1 to %0d:%s (carried in %0d to %0d)",
               phase, FRAME + 4, marks, first_carried, last_carried);
    end
    $display("commit window sweep: %0d strobes ahead of the token, %0d carried it, %0d ignored after it; carried in cycles %0d to %0d",
             seen[TOKEN_AHEAD], seen[TOKEN_CARRIED], seen[TOKEN_ALONE], low_all, high_all);
    if (seen[TOKEN_AHEAD] == 0 || seen[TOKEN_CARRIED] == 0 || seen[TOKEN_ALONE] == 0)
      fail("bench: the commit window sweep did not see all three outcomes");

    // The model missed every frame above, so it starts again from reset.
    core_wait(1);
    core_monitor_on = 1'b1;
    core_reset_pulse(3);
    bring_up(1'b0);
    traffic(4, FRAME);
    drain();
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
    commit_full_rate();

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

    // strobes EMPTY_GAP cycles apart across an empty frame
    empty_frame_between_strobes();

    // SATURATED THROUGH COMMITS
    sat_start();
    sat_commit(16'hFFFF, 0, 1'b0);
    sat_frame(0, TOP40 - 10, lane_slots(0), lane_slots(0), "lane 0 clipped high");
    sat_check(1'b1, "lane 0 clipped high");
    sat_commit(16'hFFFF, 0, 1'b0);
    sat_check(1'b1, "SATURATED cleared by a commit without overrun_clear, token alone");
    commit_with_traffic(6, 3);
    sat_check(1'b1, "SATURATED cleared by a commit without overrun_clear under traffic");
    sat_commit(16'hFFFF, 0, 1'b1);
    sat_check(1'b0, "SATURATED not cleared by a commit with overrun_clear, token alone");

    // CLIPS AGAINST THE TOKEN OF A COMMIT WITH OVERRUN_CLEAR
    sat_token_case(lane_slots(0), 16'h0000, 1'b0, "lane 0 clipped in the frame ahead of the token");
    sat_token_case(lane_slots(LANES - 1), 16'h0000, 1'b0,
                   $sformatf("lane %0d clipped in the frame ahead of the token", LANES - 1));
    sat_token_case(16'h0000, 16'h0001, 1'b1, "slot 0 clipped in the cycle of the token at stage O");
    sat_commit(16'hFFFF, 0, 1'b1);
    sat_check(1'b0, "SATURATED not cleared by a commit with overrun_clear, token alone");
    sat_token_case(16'h0000, 16'(1) << (SLOTS * (LANES - 1)), 1'b1,
                   $sformatf("slot %0d clipped in the cycle of the token at stage O", SLOTS * (LANES - 1)));

    commit_window_sweep();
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

  task automatic saturated_checks();
    // NOT SET AT THE EXACT LIMITS
    sat_start();
    sat_limit_frame(TOP40, TOP40, "position 2^39-1 uncorrected");
    sat_limit_frame(BOTTOM40, BOTTOM40, "position -2^39 uncorrected");
    sat_commit(16'hFFFF, 0, 1'b0);
    sat_limit_frame(TOP40 - 32767, TOP40, "2^39-1 reached through +0x7FFF");
    sat_commit(16'hFFFF, 1, 1'b0);
    sat_limit_frame(BOTTOM40 + 32768, BOTTOM40, "-2^39 reached through -0x8000");
    sat_check(1'b0, "outputs exactly at 2^39-1 and -2^39, not clipped, set SATURATED");

    // SET BY EACH LANE AT EACH SIGN, ONE STEP BEYOND THE LIMIT
    for (int lane = 0; lane < LANES; lane++)
      for (int low = 0; low < 2; low++) sat_set_case(lane, low[0]);

    // HELD OVER LATER FRAMES
    repeat (6) sat_frame(0, 0, 16'h0, 16'h0, "frame without clipping");
    sat_check(1'b1, "SATURATED lost over 6 frames without clipping");

    // STATUS WRITES
    reg_write(0, 2, 32'h1 << ST_SATURATED);
    sat_check(1'b1, "a write of 1 to STATUS bit 7 cleared SATURATED");
    reg_write(0, 2, 32'h0);
    sat_check(1'b1, "a write of 0 to STATUS bit 7 cleared SATURATED");
    reg_write(0, 2, 32'hFF);
    sat_check(1'b1, "a write of FF to STATUS cleared SATURATED");
    sat_commit(16'h0, 0, 1'b1);
    sat_check(1'b0, "SATURATED not cleared by a commit with overrun_clear");
    reg_write(0, 2, 32'h1 << ST_SATURATED);
    sat_check(1'b0, "a write of 1 to STATUS bit 7 set SATURATED");
  endtask

  task automatic saturated_clear_checks();
    string cases [5] = '{"satclear_clip", "satclear_both", "satclear_drop", "satclear_refused", "satclear_ring_reset"};
    foreach (cases[k]) begin
      core_reset_pulse(3);
      play_case(cases[k]);
    end

    // CLIPS AGAINST THE TOKEN OF A COMMIT WITH SATURATED_CLEAR, OVERRUN KEPT
    sat_start();
    sat_commit(16'hFFFF, 0, 2'b00);
    sat_frame(0, 0, 16'h0, 16'h0, "frame ahead of a dropped strobe");
    sat_drop(last_strobe_cycle, 3, "OVERRUN set ahead of the saturated_clear commits");
    overrun_check(1'b1, "OVERRUN set ahead of the saturated_clear commits");
    sat_token_case(lane_slots(0), 16'h0000, 1'b0, "saturated_clear, lane 0 clipped in the frame ahead of the token", 2'b10);
    sat_token_case(lane_slots(LANES - 1), 16'h0000, 1'b0,
                   $sformatf("saturated_clear, lane %0d clipped in the frame ahead of the token", LANES - 1), 2'b10);
    sat_token_case(16'h0000, 16'h0001, 1'b1, "saturated_clear, slot 0 clipped in the cycle of the token at stage O", 2'b10);
    sat_commit(16'hFFFF, 0, 2'b10);
    sat_check(1'b0, "SATURATED not cleared by a commit with saturated_clear, token alone");
    sat_token_case(16'h0000, 16'(1) << (SLOTS * (LANES - 1)), 1'b1,
                   $sformatf("saturated_clear, slot %0d clipped in the cycle of the token at stage O", SLOTS * (LANES - 1)), 2'b10);
    sat_token_case(16'hFFFF, last_slots(), 1'b1, "saturated_clear, clipped ahead of the token and in its last slots", 2'b10);
    overrun_check(1'b1, "OVERRUN cleared by commits with saturated_clear alone");
    sat_token_case(16'h0F0F, 16'h0000, 1'b0, "both clear bits, clipped in the frame ahead of the token", 2'b11);
    overrun_check(1'b0, "OVERRUN not cleared by a commit with both clear bits");

    // DROPPED STROBES AROUND THE ENTRY OF A SATURATED_CLEAR TOKEN
    for (int gap = 1; gap < FRAME; gap++) begin
      sat_drop_case(gap, 1'b0, 1'b0);
      sat_drop_case(gap, 1'b1, 1'b0);
      sat_drop_case(gap, 1'b0, 1'b1);
    end
    $display("saturated_clear with dropped strobes: gaps 1 to %0d ahead of a carrier, behind it and ahead of a lone token", FRAME - 1);
  endtask

  task automatic test_saturation();
    play_case("saturation");

    // each case starts from a unit out of reset
    core_reset_pulse(3);
    play_case("overrun");
    overrun_checks();
    saturated_checks();
    saturated_clear_checks();
  endtask

  task automatic test_ring();
    logic [31:0] value, status;
    logic [31:0] written [0:MAP_NODE][0:31];
    int          unused_node [12] = '{0, 0, 0, 0, 0, 1, 1, 2, MAP_NODE - 1, 3, MAP_NODE, MAP_NODE};
    int          unused_addr [12] = '{4, 6, 12'h402, 12'h100, 12'h7FF, 2, 12'h400, 16 + 2 * PAIRS_LANE,
                                      (SLOTS < 8) ? 2 * SLOTS : 12'h20, 12'h410, 6, 12'h7FF};

    // identity
    reg_read(0, 3, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads %h, expected %h (0x5F30 + LANES since release 1.5)", value, ID_VALUE));

    // CONTROL bits read back alone, saturated_clear among them
    for (int k = 0; k < 4; k++) begin
      logic [31:0] control;
      control = (k == 3) ? 32'hFFFF_FFF8 : (32'h4 >> k);
      reg_write(0, 0, control);
      reg_read(0, 0, value);
      if (value !== (control & 32'h7)) fail($sformatf("CONTROL written %h reads %h", control, value));
    end

    // every register written with random data and read back
    for (int n = 0; n <= MAP_NODE; n++)
      for (int a = 0; a < 32; a++) written[n][a] = '0;
    written[0][0] = $urandom & 32'h6;
    ring_push(0, 1'b1, 0, written[0][0]);
    for (int n = 1; n <= MAP_NODE; n++)
      for (int a = 0; a < 32; a++)
        if (reg_mask(n, a) != 0) begin
          written[n][a] = $urandom;
          ring_push(n, 1'b1, a, written[n][a]);
        end
    ring_flush();
    for (int n = 0; n < MAP_NODE; n++)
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
    // well before the fastest possible acknowledge
    random_settings(1'b1, 2, 1'b0);
    write_all_config();
    model_stage_commit();
    ring_push(0, 1'b1, 1, $urandom);
    ring_push(MAP_NODE, 1'b1, 3, 32'h1);
    ring_push(3, 1'b1, 16 + PAIRS_LANE, ~shadow_reg[3][16 + PAIRS_LANE]);
    ring_push(2, 1'b1, 3, ~shadow_reg[2][3]);
    ring_push(1, 1'b1, 0, ~shadow_reg[1][0]);
    ring_push(0, 1'b1, 0, 32'h6);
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
    ring_push(0, 1'b1, 0, 32'h6);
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

    // each kind of write alone is refused
    begin
      int node [$];
      int addr [$];
      node = '{0, 0, 1, 1};
      addr = '{0, 1, 0, 1};
      for (int l = 0; l < LANES; l++) begin
        for (int a = 0; a < 2 * SLOTS; a++) begin
          node.push_back(2 + l);
          addr.push_back(a);
        end
        for (int a = 16; a < 16 + 2 * PAIRS_LANE; a++) begin
          node.push_back(2 + l);
          addr.push_back(a);
        end
      end
      for (int a = 0; a < 4; a++) begin
        node.push_back(MAP_NODE);
        addr.push_back(a);
      end
      foreach (node[k]) begin
        logic [31:0] data;
        data = (node[k] == MAP_NODE) ? ((addr[k] == 3) ? 32'h1 : ~written[MAP_NODE][addr[k]]) :
               (node[k] == 0 && addr[k] == 0) ? 32'h6 : ~shadow_reg[node[k]][addr[k]];
        reg_write(0, 2, 32'h1 << ST_REFUSED);
        reg_write(node[k], addr[k], data);
        status_read(status);
        if (status[ST_REFUSED] !== 1'b1 || status[ST_MAP] !== 1'b0)
          fail($sformatf("write to %0d:%h alone with a commit outstanding: STATUS %h, expected REFUSED and no map access",
                         node[k], addr[k], status));
      end
    end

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
    ring_push(0, 1'b1, 0, 32'h5);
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

    // words with ring_in_valid low are not taken, whatever ring_in_data holds
    begin
      int          node [$];
      int          addr [$];
      logic [31:0] value [$];
      node.push_back(0);
      addr.push_back(0);
      node.push_back(1);
      addr.push_back(0);
      node.push_back(1);
      addr.push_back(1);
      for (int l = 0; l < LANES; l++) begin
        node.push_back(2 + l);
        addr.push_back(1);
        node.push_back(2 + l);
        addr.push_back(17);
      end
      for (int a = 0; a < 3; a++) begin
        node.push_back(MAP_NODE);
        addr.push_back(a);
      end
      foreach (node[k]) ring_push(node[k], 1'b0, addr[k], $urandom);
      ring_flush();
      foreach (node[k]) value.push_back(rx_word[k][31:0]);
      ring_sync();
      foreach (node[k]) begin
        ring_in_data = ring_word(1'b0, node[k], 1'b1, addr[k], ~value[k]);
        ring_sync();
      end
      ring_in_data = ring_word(1'b0, 0, 1'b1, 1, $urandom);
      ring_sync();
      ring_in_data = ring_word(1'b0, MAP_NODE, 1'b1, 3, 32'h1);
      ring_sync();
      ring_in_data = {$urandom, 16'($urandom)};
      ring_wait(RING_LATENCY + 2);
      if (ring_rx.size() != 0) fail($sformatf("%0d words with ring_in_valid low came out of the ring", ring_rx.size()));
      ring_rx.delete();
      foreach (node[k]) ring_push(node[k], 1'b0, addr[k], $urandom);
      ring_flush();
      foreach (node[k])
        if (rx_word[k][31:0] !== value[k])
          fail($sformatf("register %0d:%h changed from %h to %h by a word with ring_in_valid low",
                         node[k], addr[k], value[k], rx_word[k][31:0]));
      status_read(status);
      if (status[ST_COMMIT] || status[ST_MAP] || status[ST_REFUSED])
        fail($sformatf("STATUS %h after COMMIT and MAP_CMD words with ring_in_valid low", status));
    end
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

    // lanes above LANES-1 reach no map; at four lanes the field has none
    if (LANES < 4) begin
      map_write(2, 1'b0, 5, 64'hFFFF_0000_FFFF_0000, status);
      map_write(3, 1'b1, 5, 64'h0000_FFFF_0000_FFFF, status);
      map_read(3, 1'b0, 300, data, status);
      for (int l = 0; l < LANES; l++)
        for (int m = 0; m < 2; m++) check_map_ring(l, m[0], 5, "after access to an absent lane");
    end

    // maps filled through BIST, then used by traffic
    bist_enter();
    for (int sel = 0; sel < MACROS; sel++) bist_fill(sel);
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

    // Map indexes over the whole coordinate range: positions anywhere in 40
    // bits, every shift, and grids of one point or of 512 points along u or
    // v, so that every bit of the coarse index decides a clamp somewhere.
    reg_write(0, 2, 32'h30);
    for (int n = 0; n < 8; n++) begin
      random_settings(1'b1, 3, 1'b1);
      for (int l = 0; l < LANES; l++)
        for (int i = 0; i < SLOTS; i++) begin
          logic [31:0] grating, mirror;
          grating = shadow_reg[2 + l][2*i];
          mirror  = shadow_reg[2 + l][2*i + 1];
          grating[27]    = 1'b1;
          mirror[26]     = 1'b1;
          grating[9:5]   = 5'($urandom);
          grating[4:0]   = 5'($urandom);
          mirror[12:8]   = 5'($urandom);
          mirror[16:13]  = 4'($urandom);
          grating[17:14] = (i % 4 == 0) ? 4'd0 : (i % 4 == 1) ? 4'($urandom_range(9, 15)) : 4'($urandom);
          grating[13:10] = (i % 4 == 0) ? 4'($urandom_range(9, 15)) : (i % 4 == 1) ? 4'd0 : 4'($urandom);
          shadow_reg[2 + l][2*i]     = grating;
          shadow_reg[2 + l][2*i + 1] = mirror;
        end
      write_all_config();
      commit_run(1'b1);
      repeat (16) begin
        wait_strobe_slot(FRAME);
        model_strobe(random_768());
      end
    end

    // Coarse indexes of exactly 2^b and -2^b - 1 for every bit b, so that a
    // single bit beyond the grid decides the clamp, at three shifts and with
    // grids of 1 to 512 points. The fractions are 0, so x is the position.
    for (int shift = 0; shift <= 10; shift += 5) begin
      int sizes [4] = '{9, 4, 1, 0};
      random_settings(1'b1, 3, 1'b1);
      for (int l = 0; l < LANES; l++)
        for (int i = 0; i < SLOTS; i++) begin
          shadow_reg[2 + l][2*i][27]        = 1'b1;
          shadow_reg[2 + l][2*i + 1][26]    = 1'b1;
          shadow_reg[2 + l][2*i][9:5]       = 5'(shift);
          shadow_reg[2 + l][2*i][4:0]       = 5'(shift);
          shadow_reg[2 + l][2*i + 1][12:8]  = 5'(shift);
          shadow_reg[2 + l][2*i][17:14]     = 4'(sizes[i % 4]);
          shadow_reg[2 + l][2*i][13:10]     = 4'(sizes[(i + 1) % 4]);
          shadow_reg[2 + l][2*i + 1][16:13] = 4'(sizes[(i + 2) % 4]);
        end
      write_all_config();
      commit_run(1'b1);
      for (int b = 0; b + 8 + shift <= 38; b++)
        for (int negative = 0; negative < 2; negative++) begin
          logic [767:0] edge_data;
          edge_data = '0;
          for (int c = 0; c < 16; c++) begin
            longint position;
            position = longint'($urandom_range(0, (1 << (8 + shift)) - 1));
            if (negative) position = position - (longint'(1) <<< (b + 8 + shift)) - (longint'(1) <<< (8 + shift));
            else position = position + (longint'(1) <<< (b + 8 + shift));
            edge_data[48*c +: 40] = position[39:0];
          end
          wait_strobe_slot(FRAME);
          model_strobe(edge_data);
        end
    end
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
    for (int sel = 0; sel < MACROS; sel++) bist_fill(sel);

    // one word in every macro, then read back each
    for (int sel = 0; sel < MACROS; sel++) bist_access(sel, 1'b1, 100, random_64(), '1);
    for (int sel = 0; sel < MACROS; sel++) begin
      bist_access(sel, 1'b0, 100, '0, '0);
      core_wait(4);
    end
    for (int sel = MACROS - 1; sel >= 0; sel--) bist_access(sel, 1'b0, 100, '0, '0);
    core_wait(4);

    // a write through each select, then the same word read through every select
    for (int sel = 0; sel < MACROS; sel++) begin
      bist_access(sel, 1'b1, 120, random_64(), '1);
      for (int other = 0; other < MACROS; other++) bist_access(other, 1'b0, 120, '0, '0);
    end
    core_wait(BIST_READ_LATENCY + 1);

    // masked writes and the address ends
    for (int sel = 0; sel < MACROS; sel++) begin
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
    bist_sel = '0;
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

    // commit while in BIST mode completes, strobes stay ignored; the maps
    // are on for the frames after it
    random_settings(1'b1, 2, 1'b1);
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

    // leaving BIST mode lets strobes in, and bist_dout keeps the last BIST
    // read, whose data arrives after bist_en has fallen
    core_wait(1);
    bist_access(1, 1'b0, 300, '0, '0);
    bist_leave();
    wait_status(ST_BIST, 1'b0);
    traffic(10, FRAME);
    drain();

    // BIST request while running waits for idle. Frames read the maps with
    // bist_en up, and bist_dout must keep the word of the last BIST read
    // until the next one.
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

    // junk on the BIST port before BIST mode wrote nothing
    for (int sel = 0; sel < MACROS; sel++)
      for (int a = 0; a < 512; a++) bist_access(sel, 1'b0, a, '0, '0);
    core_wait(4);

    // bist_en toggles leave the maps intact; an access in the cycle bist_en
    // falls is not taken even though bist_ready is still high
    for (int n = 0; n < 3; n++) begin
      bist_check_on = 1'b0;
      bist_en  = 1'b0;
      bist_sel = SEL_BITS'(n);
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

  // Core reset with every slot's ramp running, once with each slot index in
  // stage H1 at the reset edge. A reset clears the weights, so no flag may
  // show after the unit is brought up again.
  task automatic core_reset_in_ramp();
    for (int n = 0; n < SLOTS; n++) begin
      core_reset_pulse(2);
      bring_up(1'b0);
      traffic(2, FRAME);
      drain();

      // last network column swapped, so every slot changes source
      shadow_reg[1][1] ^= 32'hFF_0000;
      for (int l = 0; l < LANES; l++)
        for (int i = 0; i < SLOTS; i++) shadow_reg[2 + l][2*i + 1][3:0] = 4'd5;
      write_all_config();
      commit_run(1'b1);

      fork
        traffic(6, FRAME);
        begin
          core_wait(30 + n);
          #(0.53);
          if (expected_pending() == 0) fail("bench: the core reset meant for a running ramp found no output in flight");
          core_rst_n = 1'b0;
          core_wait(2);
          #(1.3);
          core_rst_n = 1'b1;
        end
      join
      core_wait(6);
      wait_status(ST_IDLE, 1'b1);
      commit_run(1'b1);
      traffic(4, FRAME);
      drain();
    end
    $display("core reset with ramps running: %0d phases", SLOTS);
  endtask

  // A core held in reset is not idle. Reads from three ring edges after the
  // reset takes the core show IDLE 0, and IDLE returns within the
  // synchronizer's lag after the release.
  task automatic core_reset_idle_check();
    logic [31:0] status;
    wait_status(ST_IDLE, 1'b1);
    core_rst_n = 1'b0;
    ring_wait(3);
    for (int n = 0; n < 3; n++) begin
      status_read(status);
      if (status[ST_IDLE] !== 1'b0) fail($sformatf("STATUS %h with the core held in reset shows IDLE", status));
    end
    core_rst_n = 1'b1;
    ring_poll(ST_IDLE, 1'b1, 6, status);
  endtask

  task automatic test_reset_core();
    logic [31:0] status, value;
    play_case("reset");

    // idle unit held in reset
    core_reset_pulse(2);
    core_reset_idle_check();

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
    core_wait(FRAME / 2 - 1);
    begin
      bit accepted, full_rate;
      strobe(traffic_data(), accepted, full_rate);
      if (accepted) fail("bench: the early strobe meant for OVERRUN lands outside the overrun interval");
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

    // SATURATED CLEARED BY CORE RESET, IDLE
    sat_start();
    sat_commit(16'hFFFF, 1, 1'b0);
    sat_frame(0, BOTTOM40 + 10, 16'hFFFF, 16'hFFFF, "clipped low before core reset");
    sat_check(1'b1, "clipped low before core reset");
    fork
      ring_poll(ST_SATURATED, 1'b0, 20, status);
      begin
        ring_wait(3);
        core_reset_pulse(2);
      end
    join
    if (poll_take < 0 || status[ST_SATURATED] !== 1'b0) fail("SATURATED not cleared by core reset");
    else sat_lag_check("core reset clearing SATURATED");
    sat_check(1'b0, "SATURATED after core reset");
    commit_run(1'b1);
    sat_frame(0, BOTTOM40 + 10, 16'hFFFF, 16'hFFFF, "clipped low after core reset");
    sat_check(1'b1, "clipped output after core reset did not set SATURATED");

    // CORE RESET ALONE IN MID-TRAFFIC WITH CLIPPING FRAMES
    fork
      sat_traffic(10, BOTTOM40 + 10);
      begin
        core_wait(45);
        #(0.61);
        if (expected_pending() == 0) fail("bench: the core reset meant for mid-traffic found no output in flight");
        core_rst_n = 1'b0;
        core_wait(2);
        #(1.3);
        core_rst_n = 1'b1;
      end
    join
    core_wait(6);
    sat_check(1'b0, "SATURATED survived a core reset in mid-traffic");
    commit_run(1'b1);
    sat_traffic(3, BOTTOM40 + 10);
    sat_check(1'b1, "clipped outputs after a core reset in mid-traffic did not set SATURATED");

    core_reset_in_ramp();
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
    if (!status[ST_REFUSED] || !status[ST_MAP_REFUSED]) fail($sformatf("STATUS %h before ring reset", status));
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
        else if (ring_rx[0].word !== ring_word(1'b1, 0, 1'b0, 3, ID_VALUE))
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

    // SATURATED KEPT IN THE CORE THROUGH A RING RESET
    sat_start();
    sat_commit(16'hFFFF, 0, 1'b0);
    sat_frame(0, TOP40 - 10, 16'hFFFF, 16'hFFFF, "clipped high before ring reset");
    sat_check(1'b1, "clipped high before ring reset");
    ring_rst_n = 1'b0;
    ring_wait(3);
    ring_rst_n = 1'b1;
    ring_wait(2);
    ring_rx.delete();
    for (int k = 0; k < 4; k++) ring_push(0, 1'b0, 2, $urandom);
    ring_flush();
    for (int k = 0; k < 4; k++) check_status_word(rx_word[k][31:0], rx_take[k]);
    if (rx_word[2][ST_SATURATED] !== 1'b1 || rx_word[3][ST_SATURATED] !== 1'b1)
      fail($sformatf("STATUS %h %h %h %h from the fourth ring edge after a ring reset: SATURATED not shown again once the synchronizer refilled",
                     rx_word[0][31:0], rx_word[1][31:0], rx_word[2][31:0], rx_word[3][31:0]));
    ring_settle();
    sat_check(1'b1, "SATURATED lost through a ring reset alone");

    // SATURATED_CLEAR KEPT IN THE SHADOW COPY THROUGH A RING RESET
    sat_settings(16'hFFFF, 0, 2'b10);
    write_all_config();
    ring_reset_pulse(2);
    ring_rx.delete();
    ring_settle();
    reg_read(0, 0, value);
    if (value !== 32'h5) fail($sformatf("CONTROL %h after a ring reset, written 5", value));
    sat_check(1'b1, "SATURATED lost through a ring reset with saturated_clear in the shadow copy");
    commit_run(1'b1);
    sat_check(1'b0, "a commit with saturated_clear kept through a ring reset left SATURATED set");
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
    if (accepted) fail("bench: the early strobe meant for OVERRUN lands outside the overrun interval");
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
    reg_read(2, SLOTS + 1, value);
    if (value !== shadow_reg[2][SLOTS + 1]) fail($sformatf("%s: shadow lost", what));
  endtask

  // In scan mode the ring runs on core_clk, and the bench drives it directly
  task automatic scan_ring_send(input logic [47:0] word);
    ring_in_valid = 1'b1;
    ring_in_data  = word;
    core_wait(1);
    ring_in_valid = 1'b0;
  endtask

  // Sent last, so it is the word that leaves the ring RING_LATENCY edges later
  task automatic scan_status(output logic [31:0] status);
    scan_ring_send(ring_word(1'b0, 0, 1'b0, 2, 0));
    core_wait(RING_LATENCY - 1);
    status = 'x;
    if (ring_out_valid !== 1'b1 || ring_out_data[47:32] !== ring_word(1'b1, 0, 1'b0, 2, 0) >> 32)
      fail($sformatf("scan mode: STATUS read came back as %h, valid %b", ring_out_data, ring_out_valid));
    else status = ring_out_data[31:0];
  endtask

  // A STATUS read sent right behind a MAP_CMD passes node 0 before the map
  // node raises the request, so polling starts once the command is through.
  task automatic scan_wait_handshakes(input string what);
    logic [31:0] status;
    int          reads = 0;
    core_wait(RING_LATENCY);
    do begin
      scan_status(status);
      reads++;
    end while ((status[ST_COMMIT] !== 1'b0 || status[ST_MAP] !== 1'b0) && reads < 40);
    if (status[ST_COMMIT] !== 1'b0 || status[ST_MAP] !== 1'b0)
      fail($sformatf("scan mode, %s: STATUS %h after %0d reads, a request stays pending", what, status, reads));
  endtask

  task automatic scan_map_write(input int lane, input bit mirror, input int word, input logic [63:0] data);
    scan_ring_send(ring_word(1'b0, MAP_NODE, 1'b1, 0, (32'(lane) << 16) | (32'(mirror) << 12) | 32'(word)));
    scan_ring_send(ring_word(1'b0, MAP_NODE, 1'b1, 1, data[31:0]));
    scan_ring_send(ring_word(1'b0, MAP_NODE, 1'b1, 2, data[63:32]));
    scan_ring_send(ring_word(1'b0, MAP_NODE, 1'b1, 3, 32'd1));
  endtask

  // Scan mode: the ring runs on core_clk and the ports drive both resets directly
  logic [63:0] scan_old [6 * LANES];
  logic [63:0] scan_new [6 * LANES];

  task automatic scan_mode_checks();
    logic [191:0] sampled;
    logic [47:0]  served_status;
    int           seen_at;
    int           written;
    served_status = ring_word(1'b1, 0, 1'b0, 2, 0);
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
        if (ring_out_data !== ring_word(1'b1, 0, 1'b0, 3, ID_VALUE))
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

    // Both handshake synchronizers leave a ring reset reading busy, so a
    // STATUS read taken at the first edge after it shows both requests
    // pending. The clock is parked again, so that only the reset sets them.
    core_clock_hold = 1'b1;
    #(core_period);
    ring_rst_n = 1'b0;
    #(3.0 * core_period);
    ring_rst_n = 1'b1;
    ring_in_valid = 1'b1;
    ring_in_data  = ring_word(1'b0, 0, 1'b0, 2, 0);
    #(core_period);
    core_clock_hold = 1'b0;
    core_wait(1);
    ring_in_valid = 1'b0;
    seen_at = -1;
    for (int n = 1; n <= 3 * RING_LATENCY; n++) begin
      if (ring_out_valid === 1'b1 && seen_at < 0) begin
        seen_at = n;
        if (ring_out_data[47:32] !== served_status[47:32] || ring_out_data[ST_COMMIT] !== 1'b1 ||
            ring_out_data[ST_MAP] !== 1'b1)
          fail($sformatf("scan mode: STATUS read at the first edge after a ring reset came back as %h, both requests should read pending",
                         ring_out_data));
      end
      core_wait(1);
    end
    if (seen_at != RING_LATENCY) fail($sformatf("scan mode: STATUS read back after %0d core_clk cycles", seen_at));
    scan_wait_handshakes("after the ring reset with the clock parked");

    // Ring reset in each of the first cycles of a map write. Only here can
    // the ring drop a request within a few core cycles, so the core may see
    // it for one cycle. The core then completes it and goes idle, and the
    // word reads old or new afterwards.
    for (int lane = 0; lane < LANES; lane++)
      for (int offset = 0; offset < 6; offset++) begin
        int k;
        k = 6 * lane + offset;
        scan_old[k] = random_64();
        scan_new[k] = random_64();
        scan_map_write(lane, offset[0], 440 + k, scan_old[k]);
        scan_wait_handshakes("map write");
        scan_map_write(lane, offset[0], 440 + k, scan_new[k]);
        core_wait(MAP_NODE + offset);
        ring_rst_n = 1'b0;
        core_wait(2);
        ring_rst_n = 1'b1;
        scan_wait_handshakes($sformatf("ring reset %0d cycles after lane %0d's map request", offset, lane));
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

    written = 0;
    for (int lane = 0; lane < LANES; lane++)
      for (int offset = 0; offset < 6; offset++) begin
        int          k;
        bit          mirror;
        logic [63:0] seen, old_word, new_word;
        logic [31:0] status;
        k        = 6 * lane + offset;
        mirror   = offset[0];
        old_word = mirror ? {32'h0, scan_old[k][31:0]} : scan_old[k];
        new_word = mirror ? {32'h0, scan_new[k][31:0]} : scan_new[k];
        map_read(lane, mirror, 440 + k, seen, status);
        if (mirror) seen[63:32] = '0;
        if (status[ST_MAP_REFUSED] || (seen !== old_word && seen !== new_word))
          fail($sformatf("lane %0d map word %0d after a ring reset %0d cycles into its write in scan mode: %h, old %h, new %h",
                         lane, 440 + k, offset, seen, old_word, new_word));
        if (mirror) map_mirror[lane][440 + k] = seen[31:0];
        else map_grating[lane][440 + k] = seen;
        if (seen === new_word && seen !== old_word) written++;
      end
    $display("scan mode, ring reset in each of the first cycles of a map write: %0d of %0d written", written, 6 * LANES);
  endtask

  // RESETS AT THEIR MINIMUM LENGTH
  localparam real CORE_RESET_MIN = 200.0;   // ns
  localparam real RING_RESET_MIN = 100.0;   // ns
  localparam int  STREAM_WRITES  = 48;      // lane registers, each written once in a stream
  localparam int  STREAM_READS   = 64;
  localparam int  STREAM_SETTLED = 6;       // reads with no request pending that end a stream
  localparam int  SWEEP_WORD     = 200;     // map word of the first swept write
  localparam int  DECOY_WORD     = 511;

  typedef struct {
    logic [47:0] word;
    longint      cycle;
    int          read;                      // STATUS read index, -1 for other words
  } stream_item_t;

  logic [47:0] stream_write [0:STREAM_WRITES-1];
  logic [31:0] stream_status [0:STREAM_READS-1];
  longint      stream_take [0:STREAM_READS-1];
  int          stream_writes_sent = 0;
  int          stream_reads = 0;
  bit          stream_go = 1'b0;
  real         core_released_at = 0.0;

  // Drives the pushed words, waits for stream_go, then alternates STATUS
  // reads and the prepared writes, one word a ring cycle, until both
  // requests have read idle STREAM_SETTLED times in a row.
  task automatic reset_stream_body();
    longint       sent [0:127];
    int           lead, settled, quiet;
    bit           stopping;
    stream_item_t expect_q [$];
    stream_item_t sent_item;
    ring_item_t   item;
    logic [47:0]  w;
    lead = tx_count;
    for (int i = 0; i < lead; i++) expect_q.push_back('{tx_word[i], 0, -1});
    ring_drive(sent, lead);
    for (int i = 0; i < lead; i++) expect_q[i].cycle = sent[i];
    stream_reads       = 0;
    stream_writes_sent = 0;
    settled            = 0;
    quiet              = 0;
    stopping           = 1'b0;
    while (!stream_go) ring_sync();
    forever begin
      while (ring_rx.size() > 0) begin
        item = ring_rx.pop_front();
        if (expect_q.size() == 0) begin
          fail($sformatf("unexpected ring word %h", item.word));
          continue;
        end
        sent_item = expect_q.pop_front();
        check_return(sent_item.word, sent_item.cycle, item);
        if (sent_item.read >= 0) begin
          stream_status[sent_item.read] = item.word[31:0];
          stream_take[sent_item.read]   = sent_item.cycle + 1;
          if (item.word[ST_COMMIT] === 1'b0 && item.word[ST_MAP] === 1'b0) settled++;
          else settled = 0;
        end
      end
      if (settled >= STREAM_SETTLED || stream_reads == STREAM_READS) stopping = 1'b1;
      if (stopping) begin
        ring_in_valid = 1'b0;
        if (expect_q.size() == 0) break;
        quiet++;
        if (quiet > 4 * RING_LATENCY) begin
          fail("ring words of a reset stream stopped coming back");
          break;
        end
      end else begin
        if (stream_reads == stream_writes_sent || stream_writes_sent == STREAM_WRITES) begin
          w = ring_word(1'b0, 0, 1'b0, 2, $urandom);
          expect_q.push_back('{w, ring_cycle, stream_reads});
          stream_reads++;
        end else begin
          w = stream_write[stream_writes_sent];
          expect_q.push_back('{w, ring_cycle, -1});
          stream_writes_sent++;
        end
        ring_in_valid = 1'b1;
        ring_in_data  = w;
      end
      ring_sync();
    end
    ring_in_valid = 1'b0;
    flush_busy    = 1'b0;
  endtask

  // Lane register of the k-th shadow write, spread over the lane nodes
  function automatic void stream_register(input int k, output int node, output int addr);
    int index;
    node  = 2 + k % LANES;
    index = k / LANES;
    addr  = (index < 2 * SLOTS) ? index : 16 + index - 2 * SLOTS;
  endfunction

  // New value within the register's fields, unlike the shadow copy
  function automatic logic [31:0] stream_value(input int node, input int addr);
    logic [31:0] value;
    do begin
      if (addr >= 16 && addr[0]) value = {14'h0, 18'(-$urandom_range(1, 4000))};
      else if (addr >= 16) value = $urandom & 32'h3_FFFF;
      else if (addr[0]) value = ($urandom & 32'h03FF_FFF0) | 32'($urandom_range(0, 3));
      else value = $urandom & 32'h07FF_FFFF;
    end while (value == shadow_reg[node][addr]);
    return value;
  endfunction

  // With decoys every other write goes to the map node's data or address
  // register, so that a map write the core repeats after MAP_PENDING has
  // read 0 lands with other data or at the decoy word.
  task automatic stream_prepare(input bit decoys, input int lane, input logic [63:0] data);
    int          node, addr, shadow_index;
    logic [31:0] value;
    shadow_index = 0;
    for (int k = 0; k < STREAM_WRITES; k++) begin
      if (decoys && k % 2 == 1) begin
        addr = ((k / 2) % 3 == 2) ? 0 : 1 + (k / 2) % 3;
        if (addr == 0) value = (32'(lane) << 16) | 32'(DECOY_WORD);
        else begin
          value = $urandom;
          if (value == data[32*(addr-1) +: 32]) value = ~value;
        end
        stream_write[k] = ring_word(1'b0, MAP_NODE, 1'b1, addr, value);
      end else begin
        stream_register(shadow_index, node, addr);
        shadow_index++;
        stream_write[k] = ring_word(1'b0, node, 1'b1, addr, stream_value(node, addr));
      end
    end
  endtask

  // After a stream: the request's pending bit never reads 1 again once it
  // has read 0, no write sent after that read is refused, REFUSED is set
  // only by a refused write, and the rest of STATUS holds still. Taken
  // writes go into the bench's shadow copy. Returns a STATUS read taken
  // after the read-back.
  task automatic stream_check(input int pending_bit, input string what, output logic [31:0] final_status);
    logic [31:0] readback [0:STREAM_WRITES-1];
    bit          taken [0:STREAM_WRITES-1];
    bit          known [0:STREAM_WRITES-1];
    bit          maybe_refused [0:STREAM_READS];
    int          other_bit, zero_read, node, addr;
    bit          rise_seen, status_wrong, refused_wrong, refused_known, refused_possible;
    string       reads;
    other_bit = (pending_bit == ST_COMMIT) ? ST_MAP : ST_COMMIT;

    // writes read back
    for (int k = 0; k < stream_writes_sent; k++)
      ring_push(int'(stream_write[k][46:44]), 1'b0, int'(stream_write[k][42:32]), $urandom);
    if (stream_writes_sent > 0) ring_flush();
    refused_known    = 1'b0;
    refused_possible = 1'b0;
    maybe_refused[0] = 1'b0;
    for (int k = 0; k < stream_writes_sent; k++) begin
      readback[k] = rx_word[k][31:0];
      taken[k]    = readback[k] === stream_write[k][31:0];
      known[k]    = 1'b1;
      for (int j = k + 1; j < stream_writes_sent; j++)
        if (stream_write[j][46:32] == stream_write[k][46:32]) known[k] = 1'b0;
      refused_known    |= known[k] && !taken[k];
      refused_possible |= !known[k] || !taken[k];
      maybe_refused[k + 1] = refused_possible;
    end
    for (int i = stream_writes_sent + 1; i <= stream_reads; i++) maybe_refused[i] = refused_possible;

    // STATUS reads in order
    reads = "";
    for (int i = 0; i < stream_reads; i++) reads = {reads, $sformatf(" %b", stream_status[i][pending_bit])};
    zero_read    = -1;
    rise_seen    = 1'b0;
    status_wrong = 1'b0;
    refused_wrong = 1'b0;
    for (int i = 0; i < stream_reads; i++) begin
      logic [31:0] status;
      status = stream_status[i];
      check_status_word(status, stream_take[i]);
      if (status[pending_bit] === 1'b0 && zero_read < 0) zero_read = i;
      if (status[pending_bit] !== 1'b0 && zero_read >= 0 && !rise_seen) begin
        rise_seen = 1'b1;
        fail($sformatf("%s: STATUS bit %0d read 1 again at ring edge %0d, %0d reads after it read 0 with no new request (reads from the reset on:%s)",
                       what, pending_bit, stream_take[i], i - zero_read, reads));
      end
      if (!status_wrong && (status[other_bit] !== 1'b0 || status[ST_MAP_REFUSED] !== 1'b0 ||
                            status[ST_OVERRUN] !== 1'b0 || status[ST_BIST] !== 1'b0)) begin
        status_wrong = 1'b1;
        fail($sformatf("%s: STATUS %h at ring edge %0d, expected bits 1, %0d, 5 and 6 clear", what, status,
                       stream_take[i], other_bit));
      end
      if (!refused_wrong && status[ST_REFUSED] === 1'b1 && !maybe_refused[i]) begin
        refused_wrong = 1'b1;
        fail($sformatf("%s: STATUS %h at ring edge %0d shows REFUSED, but no write sent ahead of that read was refused",
                       what, status, stream_take[i]));
      end
    end
    if (zero_read < 0 || stream_status[stream_reads - 1][pending_bit] !== 1'b0)
      fail($sformatf("%s: STATUS bit %0d still set after %0d reads (reads from the reset on:%s)", what, pending_bit,
                     stream_reads, reads));

    // writes against the reads ahead of them
    for (int k = 0; k < stream_writes_sent; k++) begin
      node = int'(stream_write[k][46:44]);
      addr = int'(stream_write[k][42:32]);
      if (known[k] && !taken[k] && zero_read >= 0 && zero_read <= k)
        fail($sformatf("%s: write %0d of the stream (node %0d address %h) was refused, though it was sent after STATUS bit %0d read 0 at ring edge %0d (reads from the reset on:%s)",
                       what, k, node, addr, pending_bit, stream_take[zero_read], reads));
      if (node < MAP_NODE) begin
        if (!taken[k] && readback[k] !== shadow_reg[node][addr])
          fail($sformatf("%s: node %0d address %h reads %h, neither its old value %h nor the written %h", what,
                         node, addr, readback[k], shadow_reg[node][addr], stream_write[k][31:0]));
        if (taken[k]) shadow_reg[node][addr] = stream_write[k][31:0];
      end
    end

    // REFUSED once every refusal has shown
    status_read(final_status);
    if (final_status[ST_REFUSED] !== 1'b1 && refused_known)
      fail($sformatf("%s: a write of the stream was refused, but STATUS reads %h afterwards", what, final_status));
    if (final_status[ST_REFUSED] !== 1'b0 && !refused_possible)
      fail($sformatf("%s: no write of the stream was refused, but STATUS reads %h afterwards", what, final_status));
    if (final_status[pending_bit] !== 1'b0 || final_status[other_bit] !== 1'b0 || final_status[ST_MAP_REFUSED] !== 1'b0)
      fail($sformatf("%s: STATUS %h after the stream", what, final_status));
  endtask

  function automatic real grid_distance(input real t, input real edge_time, input real spacing);
    real d;
    d = t - edge_time;
    d = d - spacing * $floor(d / spacing);
    return (d < spacing - d) ? d : spacing - d;
  endfunction

  // Moves off both clock grids, so that no edge samples a reset port as it
  // changes. Ring resets here last whole ring_clk cycles, core resets do not.
  task automatic clear_of_edges();
    while (grid_distance($realtime, last_core_negedge, core_period / 2.0) < 0.2 ||
           grid_distance($realtime + CORE_RESET_MIN, last_core_negedge, core_period / 2.0) < 0.2 ||
           grid_distance($realtime, ring_last_edge, RING_PERIOD / 2.0) < 0.2)
      #(0.3);
  endtask

  task automatic core_reset_min_pulse();
    core_rst_n = 1'b0;
    #(CORE_RESET_MIN);
    core_rst_n = 1'b1;
    core_released_at = $realtime;
  endtask

  // A strobe at the first rising edge the core takes after its reset, which
  // run 0 must ignore
  task automatic core_first_strobe();
    wait (!core_rst_sync);
    core_wait(1);
    model_strobe(traffic_data());
  endtask

  // STATUS reads at the first two rising edges the ring takes after its reset
  task automatic ring_reset_min_pulse(input string what);
    longint released;
    ring_rst_n = 1'b0;
    #(RING_RESET_MIN);
    ring_rst_n = 1'b1;
    released = ring_cycle;
    ring_rx.delete();
    wait (!ring_rst_sync);
    ring_push(0, 1'b0, 2, $urandom);
    ring_push(0, 1'b0, 2, $urandom);
    ring_flush();
    for (int k = 0; k < 2; k++) begin
      check_status_word(rx_word[k][31:0], rx_take[k]);
      if (rx_take[k] != released + 4 + k)
        fail($sformatf("bench, %s: STATUS read taken at ring edge %0d, the port rose after edge %0d", what, rx_take[k], released));
      else if (rx_word[k][31:0] !== 32'h0C)
        fail($sformatf("%s: STATUS %h at rising edge %0d after the release, expected 0c (both requests pending, the rest clear)",
                       what, rx_word[k][31:0], 4 + k));
    end
  endtask

  // The first read taken after the port rose finds both handshakes idle,
  // the core not yet idle, OVERRUN cleared and REFUSED as it was.
  task automatic check_core_release_reads(input int count, input bit refused, input string what);
    int          first;
    logic [31:0] status;
    first = -1;
    for (int k = 0; k < count; k++) begin
      check_status_word(rx_word[k][31:0], rx_take[k]);
      if (first < 0 && ring_edge_time[int'(rx_take[k] % 1024)] > core_released_at) first = k;
    end
    if (first < 0) begin
      fail($sformatf("bench, %s: no STATUS read was taken after the core reset ended", what));
      return;
    end
    status = rx_word[first][31:0];
    if (status[ST_COMMIT] !== 1'b0 || status[ST_MAP] !== 1'b0 || status[ST_IDLE] !== 1'b0 ||
        status[ST_OVERRUN] !== 1'b0 || status[ST_BIST] !== 1'b0 || status[ST_REFUSED] !== refused)
      fail($sformatf("%s: STATUS %h at the first ring edge after core_rst_n rose, expected IDLE, OVERRUN and both pending bits 0, REFUSED %0b",
                     what, status, refused));
  endtask

  task automatic min_resets_alone_together();
    // core alone, outputs in flight
    set_sticky();
    traffic(2, FRAME);
    core_wait(FRAME);
    if (expected_pending() == 0) fail("bench: the minimum core reset meant for mid-traffic found no output in flight");
    clear_of_edges();
    fork
      begin
        core_reset_min_pulse();
        core_first_strobe();
      end
      begin
        #(CORE_RESET_MIN - 2.0 * RING_PERIOD);
        for (int k = 0; k < 6; k++) ring_push(0, 1'b0, 2, $urandom);
        ring_flush();
      end
    join
    check_core_release_reads(6, 1'b1, "minimum core reset alone");
    check_after_core_reset("minimum core reset alone");

    // ring alone, the core runs on
    set_sticky();
    fork
      traffic(12, FRAME);
      begin
        core_wait(2 * FRAME);
        clear_of_edges();
        ring_reset_min_pulse("minimum ring reset alone");
      end
    join
    drain();
    check_after_ring_reset("minimum ring reset alone");

    // both from one instant, unit idle
    set_sticky();
    drain();
    clear_of_edges();
    fork
      begin
        core_reset_min_pulse();
        core_first_strobe();
      end
      ring_reset_min_pulse("minimum resets from one instant");
    join
    check_after_ring_reset("minimum resets from one instant");
    check_after_core_reset("minimum resets from one instant");

    // both ending at one instant, outputs in flight
    set_sticky();
    traffic(2, FRAME);
    core_wait(FRAME);
    if (expected_pending() == 0) fail("bench: the minimum resets meant for mid-traffic found no output in flight");
    clear_of_edges();
    fork
      begin
        core_reset_min_pulse();
        core_first_strobe();
      end
      begin
        #(CORE_RESET_MIN - RING_RESET_MIN);
        ring_reset_min_pulse("minimum resets ending at one instant");
      end
    join
    check_after_ring_reset("minimum resets ending at one instant");
    check_after_core_reset("minimum resets ending at one instant");
  endtask

  // Core cycles from a ring edge to the edge ahead of the last poll's
  // matching read, where the ring saw the handshake end
  function automatic int handshake_span(input real start);
    return int'($floor((ring_edge_time[int'((poll_take - 1) % 1024)] - start) / core_period));
  endfunction

  task automatic sweep_run_off();
    reg_write(0, 2, 32'h30);
    cfg_push(0, 0, 32'h0);
    ring_flush();
    commit_run(1'b1);
    wait_status(ST_IDLE, 1'b1);
    cfg_push(0, 0, 32'h1);
    ring_flush();
  endtask

  // One minimum core reset in a commit handshake. The core completes the
  // commit after its reset unless the ring had seen the acknowledge before
  // it, and then the reset leaves the defaults. Early resets must load,
  // the last must not, and the outcome changes once.
  task automatic commit_reset_step(input int offset, input int span, inout int loaded_runs, inout int default_runs);
    logic [31:0] status;
    string       what;
    what = $sformatf("core reset of %0.0f ns from %0d core_clk cycles after the ring_clk edge that took COMMIT",
                     CORE_RESET_MIN, offset);
    reg_write(0, 2, 32'h30);
    stream_prepare(1'b0, 0, '0);
    model_stage_commit();
    ring_push(0, 1'b1, 1, $urandom);
    stream_go = 1'b0;
    ring_job_start(3);
    wait (words_driven > 0);
    wait_until(commit_write_edge + real'(offset) * core_period);
    core_rst_n = 1'b0;
    stream_go  = 1'b1;
    #(CORE_RESET_MIN);
    core_rst_n = 1'b1;
    wait (ring_job_done == ring_job);
    stream_check(ST_COMMIT, what, status);
    if (!status[ST_IDLE]) begin
      loaded_runs++;
      if (default_runs > 0) fail($sformatf("%s: the commit loaded, after an earlier reset had left the defaults", what));
      if (offset == span)
        fail($sformatf("%s: the commit loaded, though the ring had seen the acknowledge before the reset", what));
      model_apply_commit();
      traffic(4, FRAME);
      drain();
      sweep_run_off();
    end else begin
      default_runs++;
      if (offset < FRAME + 3)
        fail($sformatf("%s: the defaults, though the token cannot have entered before the reset", what));
      traffic(2, FRAME);
      drain();
    end
  endtask

  task automatic commit_handshake_sweep();
    logic [31:0] status;
    int          span, loaded_runs, default_runs;
    real         commit_edge;

    // idle, run off, then a reference handshake without a reset
    shadow_reg[0][0] = 32'h0;
    write_all_config();
    commit_run(1'b0);
    drain();
    wait_status(ST_IDLE, 1'b1);
    reg_write(0, 2, 32'h30);
    cfg_push(0, 0, 32'h1);
    ring_flush();
    model_stage_commit();
    ring_push(0, 1'b1, 1, $urandom);
    ring_flush();
    commit_edge = commit_write_edge;
    ring_poll(ST_COMMIT, 1'b0, 400, status);
    model_apply_commit();
    span = handshake_span(commit_edge);
    sweep_run_off();

    loaded_runs  = 0;
    default_runs = 0;
    for (int offset = 0; offset <= span; offset++) commit_reset_step(offset, span, loaded_runs, default_runs);
    $display("minimum core reset in a commit handshake, 0 to %0d cycles after COMMIT: %0d loaded, %0d defaults",
             span, loaded_runs, default_runs);
  endtask

  // One minimum core reset in a map write with the unit idle. The word
  // must hold the command's data and the decoy word must be unchanged.
  task automatic map_reset_step(input int offset);
    int          lane, word;
    logic [63:0] data;
    logic [31:0] status;
    string       what;
    lane = offset % LANES;
    word = SWEEP_WORD + offset;
    data = random_64();
    what = $sformatf("lane %0d map write of grating word %0d, core reset of %0.0f ns from %0d core_clk cycles after the ring_clk edge that took MAP_CMD",
                     lane, word, CORE_RESET_MIN, offset);
    reg_write(0, 2, 32'h30);
    stream_prepare(1'b1, lane, data);
    map_addr_push(lane, 1'b0, word);
    ring_push(MAP_NODE, 1'b1, 1, data[31:0]);
    ring_push(MAP_NODE, 1'b1, 2, data[63:32]);
    ring_push(MAP_NODE, 1'b1, 3, 32'd1);
    stream_go = 1'b0;
    ring_job_start(3);
    wait (words_driven == 4);
    wait_until(word_edge[3] + real'(MAP_NODE) * RING_PERIOD + real'(offset) * core_period);
    core_rst_n = 1'b0;
    stream_go  = 1'b1;
    #(CORE_RESET_MIN);
    core_rst_n = 1'b1;
    wait (ring_job_done == ring_job);
    stream_check(ST_MAP, what, status);
    wait_status(ST_IDLE, 1'b1);
    map_grating[lane][word] = data;
    check_map_ring(lane, 1'b0, word, what);
    check_map_ring(lane, 1'b0, DECOY_WORD, {what, ", decoy word"});
  endtask

  task automatic map_handshake_sweep();
    logic [31:0] status;
    logic [63:0] data;
    int          span;
    real         command_edge;

    // decoy words, and a reference write without a reset
    for (int lane = 0; lane < LANES; lane++) begin
      data = random_64();
      map_write(lane, 1'b0, DECOY_WORD, data, status);
      map_grating[lane][DECOY_WORD] = data;
    end
    data = random_64();
    map_addr_push(0, 1'b0, SWEEP_WORD - 1);
    ring_push(MAP_NODE, 1'b1, 1, data[31:0]);
    ring_push(MAP_NODE, 1'b1, 2, data[63:32]);
    ring_push(MAP_NODE, 1'b1, 3, 32'd1);
    ring_flush();
    command_edge = word_edge[3] + real'(MAP_NODE) * RING_PERIOD;
    ring_poll(ST_MAP, 1'b0, 400, status);
    map_grating[0][SWEEP_WORD - 1] = data;
    span = handshake_span(command_edge);

    for (int offset = 0; offset <= span; offset++) map_reset_step(offset);
    $display("minimum core reset in a map write, 0 to %0d cycles after MAP_CMD: %0d writes", span, span + 1);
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

    // both together in mid-traffic
    set_sticky();
    fork
      traffic(8, FRAME);
      begin
        core_wait(3 * FRAME);
        if (expected_pending() == 0) fail("bench: the resets meant for mid-traffic found no output in flight");
        #(2.3);
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        ring_wait(2);
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        ring_wait(4);
      end
    join
    check_after_ring_reset("both resets in mid-traffic");
    check_after_core_reset("both resets in mid-traffic");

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

    // at the minimum lengths, alone, together and across each handshake
    min_resets_alone_together();
    commit_handshake_sweep();
    map_handshake_sweep();

    scan_mode_checks();
    commit_run(1'b1);
    traffic(6, FRAME);
    drain();
  endtask

  // DECLINED MAP ACCESS ACROSS A CORE RESET
  localparam logic [63:0] DECLINED_OLD   = 64'hFA7C_8000_2F7B_D86C;
  localparam logic [63:0] DECLINED_NEW   = 64'h45CC_8CCD_185B_AF3B;
  localparam int          DECLINED_WORD  = 156;
  localparam int          EARLIER_WORD   = 7;
  localparam int          REQUESTED_WORD = 5;
  localparam int          SWEEP_FIRST    = -3;  // core_clk cycles after the map node takes MAP_CMD
  localparam int          SWEEP_LAST     = 32;
  string                  access_name [2] = '{"write", "read"};

  // The ring sees the acknowledge of a decline through its synchronizer for
  // a few ring_clk cycles after the core reset has cleared it, so the reset
  // is swept from before the decline until well after the ring has seen it.
  task automatic declined_map_reset(input int lane, input bit read, input int offset, output bit refused);
    logic [31:0] status;
    logic [63:0] rdata_before, rdata_after, word, expected_word;
    int          target;
    real         hold;
    string       what;
    target = read ? REQUESTED_WORD : DECLINED_WORD;
    hold   = 200.0 + 50.0 * real'((offset - SWEEP_FIRST) % 3);
    what   = $sformatf("lane %0d map %s of grating word %0d declined while running, core reset %0d core_clk cycles after the map node took MAP_CMD, held %0.0f ns",
                       lane, access_name[read], target, offset, hold);

    // MAP_REFUSED clear, another word in MAP_RDATA
    reg_write(0, 2, 32'h20);
    if (read) check_map_ring(lane, 1'b0, EARLIER_WORD, "map read ahead of the declined one");

    // running, so the core declines
    commit_run(1'b1);
    ring_push(MAP_NODE, 1'b0, 4, $urandom);
    ring_push(MAP_NODE, 1'b0, 5, $urandom);
    ring_flush();
    rdata_before = {rx_word[1][31:0], rx_word[0][31:0]};

    // access and core reset
    map_addr_push(lane, 1'b0, target);
    ring_push(MAP_NODE, 1'b1, 1, DECLINED_NEW[31:0]);
    ring_push(MAP_NODE, 1'b1, 2, DECLINED_NEW[63:32]);
    ring_push(MAP_NODE, 1'b1, 3, read ? 32'd2 : 32'd1);
    ring_flush_background();
    wait (words_driven == 4);
    wait_until(word_edge[3] + real'(MAP_NODE) * RING_PERIOD + real'(offset) * core_period);
    core_rst_n = 1'b0;
    #(hold);
    core_rst_n = 1'b1;
    core_wait(4);
    wait_ring_free();
    ring_poll(ST_MAP, 1'b0, 400, status);
    refused = status[ST_MAP_REFUSED];
    ring_push(MAP_NODE, 1'b0, 4, $urandom);
    ring_push(MAP_NODE, 1'b0, 5, $urandom);
    ring_flush();
    rdata_after = {rx_word[1][31:0], rx_word[0][31:0]};

    // word through BIST
    wait_status(ST_IDLE, 1'b1);
    bist_enter();
    bist_access(2 * lane, 1'b0, target, '0, '0);
    core_wait(BIST_READ_LATENCY);
    word = bist_dout;
    expected_word = map_grating[lane][target];
    if (!read && !refused) expected_word = DECLINED_NEW;

    if (!read && !refused && word === DECLINED_OLD)
      fail($sformatf("%s: MAP_REFUSED 0 but the word still reads %h, so the write was lost without a flag", what, word));
    else if (!read && refused && word === DECLINED_NEW)
      fail($sformatf("%s: MAP_REFUSED 1 but the word was written (%h)", what, word));
    else if (read && !refused && rdata_after === rdata_before)
      fail($sformatf("%s: MAP_REFUSED 0 and MAP_RDATA %h is word %0d's data from the earlier read, not word %0d's %h",
                     what, rdata_after, EARLIER_WORD, target, map_grating[lane][target]));
    else if (read && refused && rdata_after !== rdata_before)
      fail($sformatf("%s: MAP_REFUSED 1 but MAP_RDATA changed from %h to %h", what, rdata_before, rdata_after));
    else if (read && !refused && rdata_after !== map_grating[lane][target])
      fail($sformatf("%s: MAP_REFUSED 0 and MAP_RDATA %h, expected word %0d's %h", what, rdata_after, target,
                     map_grating[lane][target]));
    else if (!read && rdata_after !== rdata_before)
      fail($sformatf("%s: MAP_RDATA changed from %h to %h", what, rdata_before, rdata_after));
    else if (word !== expected_word)
      fail($sformatf("%s: MAP_REFUSED %0b and BIST reads %h, expected %h", what, refused, word, expected_word));

    // old word back for the next offset
    if (word !== map_grating[lane][target]) bist_access(2 * lane, 1'b1, target, map_grating[lane][target], '1);
    bist_leave();
  endtask

  task automatic test_map_reset();
    logic [63:0] earlier, requested;

    // sweep words through BIST, lane 1 and at four lanes also lane 3
    bist_enter();
    for (int lane = 1; lane < LANES; lane += 2) begin
      earlier   = random_64();
      requested = random_64();
      if (requested == earlier) requested = ~earlier;
      bist_access(2 * lane, 1'b1, EARLIER_WORD, earlier, '1);
      bist_access(2 * lane, 1'b1, REQUESTED_WORD, requested, '1);
      bist_access(2 * lane, 1'b1, DECLINED_WORD, DECLINED_OLD, '1);
    end
    bist_leave();
    shadow_reg[0][0] = 32'h1;
    write_all_config();

    for (int lane = 1; lane < LANES; lane += 2)
      for (int read = 0; read < 2; read++) begin
        int performed_runs = 0, refused_runs = 0;
        for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
          bit refused;
          declined_map_reset(lane, read[0], offset, refused);
          if (refused) refused_runs++;
          else performed_runs++;
        end
        $display("declined map %s on lane %0d, core reset %0d to %0d cycles after MAP_CMD: %0d performed, %0d refused",
                 access_name[read], lane, SWEEP_FIRST, SWEEP_LAST, performed_runs, refused_runs);
        if (performed_runs == 0 || refused_runs == 0)
          fail($sformatf("map %s sweep on lane %0d did not reach both outcomes", access_name[read], lane));
      end

    // frames again after the resets
    reg_write(0, 2, 32'h20);
    bring_up(1'b0);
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
      "reset_core", "reset_ring", "reset_min", "map_reset": ;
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
      bumpless_transfer();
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
      drift_spacings();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (unit_started);
    if (test_name == "cross") begin
      test_case_only("cross");
      core_reset_pulse(3);
      test_case_only("cross_token");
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
    // The sign-off bench takes twelve runs at most, so the maps run also
    // sweeps the core reset over declined map accesses.
    if (test_name == "maps") begin
      test_maps();
      shadow_reg[0][0] = 32'h0;
      write_all_config();
      commit_run(1'b1);
      drain();
      wait_status(ST_IDLE, 1'b1);
      test_map_reset();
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

  initial begin
    wait (unit_started);
    if (test_name == "map_reset") begin
      test_map_reset();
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
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("show=%d", show_limit));
    crosscheck = $test$plusargs("crosscheck");
    void'($urandom(seed));
    for (int c = 0; c < 16; c++) channel_offset[c] = longint'($urandom_range(0, 1 << 22)) - (1 << 21);
    for (int n = 0; n < MAP_NODE; n++)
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
    sat_log.push_back('{-1.0, 0});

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
    if (sat_errors > 0) $display("SATURATED mismatched in %0d STATUS reads", sat_errors);
    finish_run();
  end

endmodule
