// Ring node 1: routing-table shadow.
module sfu_ring_route (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ring_valid_in,
  input  logic [47:0] ring_data_in,
  output logic        ring_valid_out,
  output logic [47:0] ring_data_out,

  input  logic        outstanding,
  output logic        refused,

  output logic [55:0] shadow_route
);

  localparam logic [2:0] Node = 3'd1;

  logic        hit;
  logic        write;
  logic [10:0] address;
  logic [31:0] wdata;
  logic [31:0] read_value;
  logic        low_hit;
  logic        high_hit;
  logic        low_clk;
  logic        high_clk;
  logic [31:0] route_low_q;
  logic [23:0] route_high_q;

  // WORD DECODE
  assign hit     = ring_valid_in & ~ring_data_in[47] & (ring_data_in[46:44] == Node);
  assign write   = hit & ring_data_in[43];
  assign address = ring_data_in[42:32];
  assign wdata   = ring_data_in[31:0];

  assign low_hit  = address == 11'h000;
  assign high_hit = address == 11'h001;

  // SHADOW REGISTERS
  sfu_clock_gate u_low_gate (
    .clk        (clk),
    .enable     (write & low_hit & ~outstanding),
    .test_enable(scan_en),
    .gated_clk  (low_clk)
  );

  sfu_clock_gate u_high_gate (
    .clk        (clk),
    .enable     (write & high_hit & ~outstanding),
    .test_enable(scan_en),
    .gated_clk  (high_clk)
  );

  always_ff @(posedge low_clk) begin
    route_low_q <= wdata;
  end

  always_ff @(posedge high_clk) begin
    route_high_q <= wdata[23:0];
  end

  assign shadow_route = {route_high_q, route_low_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused <= 1'b0;
    end else begin
      refused <= write & (low_hit | high_hit) & outstanding;
    end
  end

  // READ
  always_comb begin
    read_value = '0;
    if (low_hit) begin
      read_value = route_low_q;
    end
    if (high_hit) begin
      read_value = {8'b0, route_high_q};
    end
  end

  // RING STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_valid_out <= 1'b0;
    end else begin
      ring_valid_out <= ring_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    ring_data_out <= ring_data_in;
    if (hit) begin
      ring_data_out[47] <= 1'b1;
      if (!ring_data_in[43]) begin
        ring_data_out[31:0] <= read_value;
      end
    end
  end

endmodule
