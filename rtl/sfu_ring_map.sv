// Ring node 2 + LANES: map address, write data, command and read-back.
module sfu_ring_map #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  ring_valid_in,
  input  logic [47:0]           ring_data_in,
  output logic                  ring_valid_out,
  output logic [47:0]           ring_data_out,

  input  logic                  outstanding,
  output logic                  refused,
  output logic                  map_outstanding,
  output logic                  map_refused_event,

  output logic [LANES-1:0]      map_req,
  output logic                  map_mirror,
  output logic [8:0]            map_addr,
  output logic                  map_write,
  output logic [63:0]           map_wdata,
  input  logic [LANES-1:0]      map_ack,          // core_clk
  input  logic [LANES-1:0]      map_busy,         // core_clk
  input  logic [LANES*64-1:0]   map_rdata,        // held by the core
  input  logic [LANES-1:0]      map_refused       // held by the core
);

  localparam logic [2:0] Node = 3'(2 + LANES);

  logic        hit;
  logic        write;
  logic        accept;
  logic [10:0] address;
  logic [31:0] wdata;
  logic [31:0] read_value;
  logic        addr_hit;
  logic        wdata_low_hit;
  logic        wdata_high_hit;
  logic        command_hit;
  logic        rdata_low_hit;
  logic        rdata_high_hit;
  logic        command_valid;
  logic        lane_valid;

  logic        addr_clk;
  logic        wdata_low_clk;
  logic        wdata_high_clk;
  logic [1:0]  map_lane;
  logic [31:0] wdata_low_q;
  logic [31:0] wdata_high_q;

  logic [LANES-1:0] ack_seen;
  logic [LANES-1:0] busy_seen;
  logic [LANES-1:0] done;
  logic             read_done;
  logic             refused_done;
  logic [63:0]      done_rdata;
  logic [63:0]      rdata_q;

  // WORD DECODE
  assign hit     = ring_valid_in & ~ring_data_in[47] & (ring_data_in[46:44] == Node);
  assign write   = hit & ring_data_in[43];
  assign accept  = write & ~outstanding;
  assign address = ring_data_in[42:32];
  assign wdata   = ring_data_in[31:0];

  assign addr_hit       = address == 11'h000;
  assign wdata_low_hit  = address == 11'h001;
  assign wdata_high_hit = address == 11'h002;
  assign command_hit    = address == 11'h003;
  assign rdata_low_hit  = address == 11'h004;
  assign rdata_high_hit = address == 11'h005;

  assign command_valid = (wdata == 32'd1) | (wdata == 32'd2);
  assign lane_valid    = 32'(map_lane) < LANES;

  // ADDRESS AND DATA
  sfu_clock_gate u_addr_gate (
    .clk        (clk),
    .enable     (accept & addr_hit),
    .test_enable(scan_en),
    .gated_clk  (addr_clk)
  );

  sfu_clock_gate u_wdata_low_gate (
    .clk        (clk),
    .enable     (accept & wdata_low_hit),
    .test_enable(scan_en),
    .gated_clk  (wdata_low_clk)
  );

  sfu_clock_gate u_wdata_high_gate (
    .clk        (clk),
    .enable     (accept & wdata_high_hit),
    .test_enable(scan_en),
    .gated_clk  (wdata_high_clk)
  );

  always_ff @(posedge addr_clk) begin
    map_lane   <= wdata[17:16];
    map_mirror <= wdata[12];
    map_addr   <= wdata[8:0];
  end

  always_ff @(posedge wdata_low_clk) begin
    wdata_low_q <= wdata;
  end

  always_ff @(posedge wdata_high_clk) begin
    wdata_high_q <= wdata;
  end

  assign map_wdata = {wdata_high_q, wdata_low_q};

  always_ff @(posedge clk) begin
    if (accept & command_hit & command_valid) begin
      map_write <= wdata == 32'd1;
    end
  end

  // CORE FLAGS
  // Reset to busy: after a ring reset no request is raised until every
  // lane's core side is seen idle.
  sfu_sync #(
    .WIDTH      (2 * LANES),
    .RESET_VALUE({(2 * LANES){1'b1}})
  ) u_handshake_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    ({map_busy, map_ack}),
    .q    ({busy_seen, ack_seen})
  );

  // REQUEST
  // A lane number with no map completes at once and changes nothing.
  assign done = map_req & ack_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_req <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (done[l]) begin
          map_req[l] <= 1'b0;
        end else if (accept & command_hit & command_valid & lane_valid & (32'(map_lane) == l)) begin
          map_req[l] <= 1'b1;
        end
      end
    end
  end

  assign map_outstanding = (|map_req) | (|ack_seen) | (|busy_seen);

  // READ-BACK
  // The core holds its read data and refused flag while ack is up, so both
  // are taken as they are once the synchronized ack has been seen.
  always_comb begin
    read_done    = 1'b0;
    refused_done = 1'b0;
    done_rdata   = '0;
    for (int l = 0; l < LANES; l++) begin
      if (done[l]) begin
        read_done    = ~map_write & ~map_refused[l];
        refused_done = map_refused[l];
        done_rdata   = map_rdata[64*l +: 64];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_q           <= '0;
      map_refused_event <= 1'b0;
      refused           <= 1'b0;
    end else begin
      if (read_done) begin
        rdata_q <= done_rdata;
      end
      map_refused_event <= refused_done;
      refused           <= write & outstanding & (addr_hit | wdata_low_hit | wdata_high_hit | command_hit);
    end
  end

  // READ
  always_comb begin
    read_value = '0;
    if (addr_hit) begin
      read_value = {14'b0, map_lane, 3'b0, map_mirror, 3'b0, map_addr};
    end
    if (wdata_low_hit) begin
      read_value = wdata_low_q;
    end
    if (wdata_high_hit) begin
      read_value = wdata_high_q;
    end
    if (rdata_low_hit) begin
      read_value = rdata_q[31:0];
    end
    if (rdata_high_hit) begin
      read_value = rdata_q[63:32];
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
