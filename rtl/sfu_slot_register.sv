// Slot register holding the routed frame for the lanes.
module sfu_slot_register (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         slot_load,
  input  logic [831:0] routed_words,
  output logic [831:0] slot_words
);

  for (genvar s = 0; s < 16; s++) begin : g_slot
    logic        gated_clk;
    logic [51:0] word_q;  // {tag, frac, pos}

    sfu_clock_gate u_gate (
      .clk        (clk),
      .enable     (slot_load),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word_q <= routed_words[52*s+:52];
    end

    assign slot_words[52*s+:52] = word_q;
  end

endmodule
