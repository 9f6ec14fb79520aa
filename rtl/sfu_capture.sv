// Capture register for the sixteen sensor channels, tagged with their channel numbers.
module sfu_capture (
  input  logic           clk,
  input  logic           scan_en,
  input  logic           capture_load,
  input  logic [767:0]   sns_data,
  output logic [831:0]   channel_words
);

  // One gate per channel keeps each gated clock tree local to its pins.
  for (genvar c = 0; c < 16; c++) begin : g_channel
    logic        gated_clk;
    logic [47:0] sample_q;  // {frac, pos}

    sfu_clock_gate u_gate (
      .clk        (clk),
      .enable     (capture_load),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      sample_q <= sns_data[48*c+:48];
    end

    assign channel_words[52*c+:52] = {4'(c), sample_q};
  end

endmodule
