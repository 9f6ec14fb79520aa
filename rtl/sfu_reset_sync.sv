// Reset synchronizer whose output is asserted and released on clock edges.
module sfu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;
  logic stage3_q;

  // ASYNC-CLEARED STAGES
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // The last stage has no reset, so the domain enters reset on the first
  // edge after the port falls instead of in the middle of a cycle.
  always_ff @(posedge clk) begin
    stage3_q <= stage2_q;
  end

  // SCAN BYPASS
  assign rst_n_out = scan_mode ? rst_n_in : stage3_q;

endmodule
