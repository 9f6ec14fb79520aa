`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SFU_LANES
  localparam int LANES = `SFU_LANES;
`else
  localparam int LANES = 2;
`endif
  localparam int CHAINS      = 8;
  localparam int RANDOM_BITS = 512;  // checked behind the marker on every chain
  localparam int SHOW_LIMIT  = 5;    // mismatches printed for each chain

  // DUT PORTS
  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic [767:0] sns_data = '0;
  logic         sns_strobe = 1'b0;
  logic [40*LANES-1:0] fus_pos;
  logic [4*LANES-1:0]  fus_slot;
  logic [LANES-1:0]    fus_valid;
  logic [15:0]  fus_handover;
  logic [191:0] act_in = '0;
  logic [191:0] act_out;
  logic [47:0]  ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_out_data;
  logic         ring_out_valid;
  logic         bist_en = 1'b0;
  logic [$clog2(2*LANES)-1:0] bist_sel = '0;
  logic         bist_men = 1'b0;
  logic         bist_wen = 1'b0;
  logic         bist_ren = 1'b0;
  logic [8:0]   bist_addr = '0;
  logic [63:0]  bist_din = '0;
  logic [63:0]  bist_bm = '0;
  logic [63:0]  bist_dout;
  logic         bist_ready;
  logic         scan_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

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

  // SETTINGS
  int  length [CHAINS];
  bit  inverted [CHAINS];
  int  longest = 0;
  real period_ns = 50.0;
  int  seed = 1;

  function automatic bit read_settings();
    int value;
    bit complete = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d", chain);
        complete = 0;
      end
      inverted[chain] = 0;
      if ($value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), value)) inverted[chain] = (value != 0);
      if (length[chain] > longest) longest = length[chain];
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    return complete;
  endfunction

  // STREAMS
  // Each chain first takes zeros for its own length, then one marker bit,
  // then random bits. The zeros flush the unknown start state.
  bit stream [CHAINS][];
  int cycles;

  function automatic bit stream_bit(int chain, int index);
    if (index < 0 || index >= stream[chain].size()) return 1'b0;
    return stream[chain][index];
  endfunction

  task automatic make_streams();
    cycles = 2 * longest + 1 + RANDOM_BITS;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain] = new[cycles];
      for (int index = 0; index < cycles; index++) begin
        if (index < length[chain]) stream[chain][index] = 1'b0;
        else if (index == length[chain]) stream[chain][index] = 1'b1;
        else stream[chain][index] = 1'($urandom);
      end
    end
  endtask

  initial begin
    int mismatches [CHAINS];
    int marker_seen [CHAINS];
    int failed;
    logic observed;
    bit expected;

    if (!read_settings()) begin
      $error("chain lengths missing");
      $finish;
    end
    make_streams();
    $display("shifting %0d cycles at %0.1f ns", cycles, period_ns);
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      marker_seen[chain] = -1;
      scan_in[chain] = stream_bit(chain, 0);
    end

    // SHIFT CLOCK
    // The first rising edge comes half a period in, so each falling edge
    // follows the shift edge of its own cycle.
    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
    join_none

    // SHIFT AND COMPARE
    // After shift edge k the last flop of a chain of length L holds bit k - L.
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed = scan_out[chain] ^ inverted[chain];
        if (marker_seen[chain] < 0 && edge_count >= length[chain] && observed === 1'b1)
          marker_seen[chain] = edge_count - length[chain];
        if (edge_count >= length[chain]) begin
          expected = stream_bit(chain, edge_count - length[chain]);
          if (observed !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= SHOW_LIMIT)
              $display("chain %0d: cycle %0d, scan_out %b, expected %b (bit %0d of the stream)",
                       chain, edge_count, scan_out[chain], expected ^ inverted[chain],
                       edge_count - length[chain]);
          end
        end
        scan_in[chain] = stream_bit(chain, edge_count);
      end
    end

    // VERDICT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("chain %0d: %0d flops, marker after %0d cycles, %0d bits compared, pass",
                 chain, length[chain], marker_seen[chain], cycles - length[chain] + 1);
      end else begin
        failed++;
        if (marker_seen[chain] < 0)
          $display("chain %0d: %0d flops, %0d mismatches, marker never seen, FAIL",
                   chain, length[chain], mismatches[chain]);
        else
          $display("chain %0d: %0d flops, %0d mismatches, marker after %0d cycles, FAIL",
                   chain, length[chain], mismatches[chain], marker_seen[chain]);
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
