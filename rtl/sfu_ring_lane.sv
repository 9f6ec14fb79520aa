// Ring node 2 + LANE: per-slot and per-pair shadow settings of one lane.
module sfu_ring_lane #(
  parameter int LANES = 2,
  parameter int LANE  = 0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      ring_valid_in,
  input  logic [47:0]               ring_data_in,
  output logic                      ring_valid_out,
  output logic [47:0]               ring_data_out,

  input  logic                      outstanding,
  output logic                      refused,

  output logic [16/LANES*28-1:0]    shadow_grating,
  output logic [16/LANES*27-1:0]    shadow_mirror,
  output logic [16/LANES/2*18-1:0]  shadow_alpha,
  output logic [16/LANES/2*18-1:0]  shadow_gain
);

  localparam int         Slots = 16 / LANES;
  localparam int         Pairs = Slots / 2;
  localparam logic [2:0] Node  = 3'(2 + LANE);

  logic        hit;
  logic        write;
  logic        accept;
  logic [10:0] address;
  logic [27:0] wdata;
  logic [31:0] read_value;

  logic [Slots-1:0] grating_hit;
  logic [Slots-1:0] mirror_hit;
  logic [Pairs-1:0] alpha_hit;
  logic [Pairs-1:0] gain_hit;

  // WORD DECODE
  assign hit     = ring_valid_in & ~ring_data_in[47] & (ring_data_in[46:44] == Node);
  assign write   = hit & ring_data_in[43];
  assign accept  = write & ~outstanding;
  assign address = ring_data_in[42:32];
  assign wdata   = ring_data_in[27:0];

  // SLOT REGISTERS
  for (genvar i = 0; i < Slots; i++) begin : g_slot
    logic        grating_clk;
    logic        mirror_clk;
    logic [27:0] grating_q;
    logic [26:0] mirror_q;

    assign grating_hit[i] = address == 11'(2 * i);
    assign mirror_hit[i]  = address == 11'(2 * i + 1);

    sfu_clock_gate u_grating_gate (
      .clk        (clk),
      .enable     (accept & grating_hit[i]),
      .test_enable(scan_en),
      .gated_clk  (grating_clk)
    );

    sfu_clock_gate u_mirror_gate (
      .clk        (clk),
      .enable     (accept & mirror_hit[i]),
      .test_enable(scan_en),
      .gated_clk  (mirror_clk)
    );

    always_ff @(posedge grating_clk) begin
      grating_q <= wdata[27:0];
    end

    always_ff @(posedge mirror_clk) begin
      mirror_q <= wdata[26:0];
    end

    assign shadow_grating[28*i +: 28] = grating_q;
    assign shadow_mirror[27*i +: 27]  = mirror_q;
  end

  // PAIR REGISTERS
  for (genvar j = 0; j < Pairs; j++) begin : g_pair
    logic        alpha_clk;
    logic        gain_clk;
    logic [17:0] alpha_q;
    logic [17:0] gain_q;

    assign alpha_hit[j] = address == 11'(16 + 2 * j);
    assign gain_hit[j]  = address == 11'(17 + 2 * j);

    sfu_clock_gate u_alpha_gate (
      .clk        (clk),
      .enable     (accept & alpha_hit[j]),
      .test_enable(scan_en),
      .gated_clk  (alpha_clk)
    );

    sfu_clock_gate u_gain_gate (
      .clk        (clk),
      .enable     (accept & gain_hit[j]),
      .test_enable(scan_en),
      .gated_clk  (gain_clk)
    );

    always_ff @(posedge alpha_clk) begin
      alpha_q <= wdata[17:0];
    end

    always_ff @(posedge gain_clk) begin
      gain_q <= wdata[17:0];
    end

    assign shadow_alpha[18*j +: 18] = alpha_q;
    assign shadow_gain[18*j +: 18]  = gain_q;
  end

  // REFUSAL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused <= 1'b0;
    end else begin
      refused <= write & outstanding & (|{grating_hit, mirror_hit, alpha_hit, gain_hit});
    end
  end

  // READ
  always_comb begin
    read_value = '0;
    for (int i = 0; i < Slots; i++) begin
      if (grating_hit[i]) begin
        read_value = {4'b0, shadow_grating[28*i +: 28]};
      end
      if (mirror_hit[i]) begin
        read_value = {5'b0, shadow_mirror[27*i +: 27]};
      end
    end
    for (int j = 0; j < Pairs; j++) begin
      if (alpha_hit[j]) begin
        read_value = {14'b0, shadow_alpha[18*j +: 18]};
      end
      if (gain_hit[j]) begin
        read_value = {14'b0, shadow_gain[18*j +: 18]};
      end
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
