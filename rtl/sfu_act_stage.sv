// One register stage on the actuator command bus.
module sfu_act_stage #(
  parameter int WIDTH = 192
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] act_in,
  output logic [WIDTH-1:0] act_out
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      act_out <= '0;
    end else begin
      act_out <= act_in;
    end
  end

endmodule
