// Ring node 0: control shadow, commit request and status.
module sfu_ring_ctrl #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               ring_valid_in,
  input  logic [47:0]        ring_data_in,
  output logic               ring_valid_out,
  output logic [47:0]        ring_data_out,

  output logic               shadow_run,
  output logic               shadow_overrun_clear,
  output logic               shadow_saturated_clear,

  output logic               commit_req,
  input  logic               commit_ack,        // core_clk
  input  logic               commit_busy,       // core_clk
  input  logic               core_idle,         // core_clk
  input  logic               overrun,           // core_clk
  input  logic               saturated,         // core_clk
  input  logic               bist_active,       // core_clk

  input  logic               map_outstanding,
  input  logic               map_refused_event,
  input  logic [LANES+1:0]   node_refused,      // route, lanes, map
  output logic               outstanding
);

  localparam logic [2:0]  Node = 3'd0;
  localparam logic [15:0] Id   = 16'h5F30 + 16'(LANES);

  logic        hit;
  logic        write;
  logic [10:0] address;
  logic [31:0] read_value;
  logic        control_hit;
  logic        commit_hit;
  logic        status_hit;
  logic        id_hit;
  logic [15:0] id_value;

  logic        ack_seen;
  logic        busy_seen;
  logic        idle_seen;
  logic        overrun_seen;
  logic        bist_seen;
  logic        saturated_seen;
  logic        commit_outstanding;
  logic        own_refused;
  logic        refused_clear;
  logic        map_refused_clear;
  logic        refused_q;
  logic        map_refused_q;
  logic [7:0]  status;

  // WORD DECODE
  assign hit     = ring_valid_in & ~ring_data_in[47] & (ring_data_in[46:44] == Node);
  assign write   = hit & ring_data_in[43];
  assign address = ring_data_in[42:32];

  assign control_hit = address == 11'h000;
  assign commit_hit  = address == 11'h001;
  assign status_hit  = address == 11'h002;
  assign id_hit      = address == 11'h003;

  // CORE FLAGS
  // Handshake flags reset to busy, so no write is taken while the ring is
  // held in reset, nor after it until the core side is seen idle.
  sfu_sync #(
    .WIDTH      (2),
    .RESET_VALUE(2'b11)
  ) u_handshake_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    ({commit_busy, commit_ack}),
    .q    ({busy_seen, ack_seen})
  );

  sfu_sync #(
    .WIDTH(4)
  ) u_status_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    ({saturated, bist_active, overrun, core_idle}),
    .q    ({saturated_seen, bist_seen, overrun_seen, idle_seen})
  );

  // COMMIT HANDSHAKE
  assign commit_outstanding = commit_req | ack_seen | busy_seen;
  assign outstanding        = commit_outstanding | map_outstanding;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_req <= 1'b0;
    end else if (commit_req) begin
      if (ack_seen) begin
        commit_req <= 1'b0;
      end
    end else if (write & commit_hit & ~outstanding) begin
      commit_req <= 1'b1;
    end
  end

  // CONTROL SHADOW
  always_ff @(posedge clk) begin
    if (write & control_hit & ~outstanding) begin
      shadow_run             <= ring_data_in[0];
      shadow_overrun_clear   <= ring_data_in[1];
      shadow_saturated_clear <= ring_data_in[2];
    end
  end

  // STICKY STATUS
  assign own_refused       = write & (control_hit | commit_hit) & outstanding;
  assign refused_clear     = write & status_hit & ring_data_in[4];
  assign map_refused_clear = write & status_hit & ring_data_in[5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused_q     <= 1'b0;
      map_refused_q <= 1'b0;
    end else begin
      refused_q     <= (refused_q & ~refused_clear) | own_refused | (|node_refused);
      map_refused_q <= (map_refused_q & ~map_refused_clear) | map_refused_event;
    end
  end

  assign status = {
    saturated_seen,
    bist_seen,
    map_refused_q,
    refused_q,
    map_outstanding,
    commit_outstanding,
    overrun_seen,
    idle_seen & ~bist_seen
  };

  // IDENTIFICATION
  // Each bit is its own tie cell, so a metal change can set another value.
  sfu_id_tie #(
    .WIDTH(16),
    .VALUE(Id)
  ) u_id (
    .value(id_value)
  );

  // READ
  always_comb begin
    read_value = '0;
    if (control_hit) begin
      read_value = {29'b0, shadow_saturated_clear, shadow_overrun_clear, shadow_run};
    end
    if (status_hit) begin
      read_value = {24'b0, status};
    end
    if (id_hit) begin
      read_value = {16'b0, id_value};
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
