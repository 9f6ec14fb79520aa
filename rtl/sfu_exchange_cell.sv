// Two-word exchange cell of the routing network.
module sfu_exchange_cell #(
  parameter int WIDTH = 52
) (
  input  logic             swap,
  input  logic [WIDTH-1:0] in_a,
  input  logic [WIDTH-1:0] in_b,
  output logic [WIDTH-1:0] out_a,
  output logic [WIDTH-1:0] out_b
);

  assign out_a = swap ? in_b : in_a;
  assign out_b = swap ? in_a : in_b;

endmodule
