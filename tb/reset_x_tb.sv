`timescale 1ns/1ps

module reset_x_tb;

`ifdef SFU_LANES
  localparam int LANES = `SFU_LANES;
`else
  localparam int LANES = 2;
`endif
  localparam real CORE_PERIOD  = 8.51;
  localparam real RING_PERIOD  = 50.0;
  localparam real RING_PHASE   = 3.7;
  localparam int  START_CYCLES = 3;    // per domain, with the reset port unknown
  localparam int  RESET_CYCLES = 2;    // the shortest reset that the interface allows
  localparam int  SHOW_LIMIT   = 10;

  // DUT PORTS
  // Every input but the clocks and resets is idle from the start. The
  // resets start unknown, like the state of the design.
  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'bx;
  logic         ring_rst_n = 1'bx;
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
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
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

  // CLOCKS
  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // RESETS
  // Each port falls just after a falling edge of its clock and rises
  // exactly two periods later, so the domain sees two rising edges in reset.
  bit core_released = 0;
  bit ring_released = 0;

  initial begin
    repeat (START_CYCLES) @(negedge core_clk);
    #0.1 core_rst_n = 1'b0;
    #(RESET_CYCLES * CORE_PERIOD) core_rst_n = 1'b1;
    core_released = 1;
  end

  initial begin
    repeat (START_CYCLES) @(negedge ring_clk);
    #0.1 ring_rst_n = 1'b0;
    #(RESET_CYCLES * RING_PERIOD) ring_rst_n = 1'b1;
    ring_released = 1;
  end

  // CHECKS
  // Control outputs are checked at every falling edge of either clock
  // once both ports have been released.
  int check_cycles = 2000;
  int checks = 0;
  int unknown = 0;
  int first_unknown [string];

  // Narrow outputs come zero-extended, so the upper bits are always known.
  task automatic check_known(string name, logic [15:0] value, int width);
    string bits = "";
    if ($isunknown(value)) begin
      unknown++;
      if (!first_unknown.exists(name)) first_unknown[name] = checks;
      if (unknown <= SHOW_LIMIT) begin
        for (int index = width - 1; index >= 0; index--) bits = {bits, $sformatf("%b", value[index])};
        $display("%0.2f ns: %s = %s", $realtime, name, bits);
      end
    end
  endtask

  task automatic check_outputs();
    checks++;
    check_known("fus_valid", 16'(fus_valid), LANES);
    check_known("fus_handover", fus_handover, 16);
    check_known("ring_out_valid", 16'(ring_out_valid), 1);
    check_known("bist_ready", 16'(bist_ready), 1);
    check_known("scan_out", 16'(scan_out), 8);
  endtask

  // The check means little if the outputs were known before any reset, as
  // they would be where the simulator starts registers at zero.
  bit start_unknown = 0;

  initial begin
    repeat (START_CYCLES) @(negedge core_clk);
    start_unknown = $isunknown({fus_valid, fus_handover, ring_out_valid, bist_ready});
  end

  initial begin
    void'($value$plusargs("check_cycles=%d", check_cycles));
    wait (core_released && ring_released);
    if (!start_unknown) begin
      $display("RESET X FAIL: the control outputs were known before reset, so the start was not unknown");
      $error("no unknown start state");
      $finish;
    end
    $display("%0.2f ns: both resets released, checking %0d core cycles", $realtime, check_cycles);
    fork
      repeat (check_cycles) begin
        @(negedge core_clk);
        check_outputs();
      end
      forever begin
        @(negedge ring_clk);
        check_outputs();
      end
    join_any
    disable fork;

    // VERDICT
    if ($isunknown(act_out)) $display("note: act_out is unknown at the end");
    if ($isunknown(fus_pos) || $isunknown(fus_slot)) $display("note: fus_pos or fus_slot is unknown at the end");
    if ($isunknown(ring_out_data)) $display("note: ring_out_data is unknown at the end");
    if ($isunknown(bist_dout)) $display("note: bist_dout is unknown at the end");
    if (unknown == 0) begin
      $display("%0d checks, every control output known", checks);
      $display("RESET X PASS");
    end else begin
      foreach (first_unknown[name])
        $display("%s unknown, first at check %0d of %0d", name, first_unknown[name], checks);
      $display("RESET X FAIL: %0d unknown control outputs in %0d checks", unknown, checks);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
