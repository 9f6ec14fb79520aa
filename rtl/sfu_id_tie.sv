// Constant word with one kit tie cell per bit, so that a metal change can set any value.
module sfu_id_tie #(
  parameter int               WIDTH = 16,
  parameter logic [WIDTH-1:0] VALUE = '0
) (
  output logic [WIDTH-1:0] value
);

  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
    if (VALUE[index]) begin : g_high
      sg13g2_tiehi u_cell (
        .L_HI(value[index])
      );
    end else begin : g_low
      sg13g2_tielo u_cell (
        .L_LO(value[index])
      );
    end
  end

endmodule
