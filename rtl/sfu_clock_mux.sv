// Clock select for the ring domain, kept as a kit cell so synthesis leaves it alone.
module sfu_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  sg13g2_mux2_1 u_cell (
    .A0(clk_func),
    .A1(clk_test),
    .S (select),
    .X (clk_out)
  );

endmodule
