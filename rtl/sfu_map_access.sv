// Core side of the ring's map access handshake for one lane.
module sfu_map_access #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int LANE = 0                 // instance label only
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        map_req,           // ring_clk
  input  logic        map_mirror,        // held by the ring
  input  logic [8:0]  map_addr,          // held by the ring
  input  logic        map_write,         // held by the ring
  input  logic [63:0] map_wdata,         // held by the ring
  input  logic        core_idle,
  input  logic        bist_block,        // BIST mode and its switch-over

  output logic        grating_select,
  output logic        mirror_select,
  output logic [8:0]  sram_addr,
  output logic        sram_write_enable,
  output logic        sram_read_enable,
  output logic [63:0] sram_wdata,
  input  logic [63:0] grating_data,
  input  logic [31:0] mirror_data,

  output logic        map_ack,
  output logic        map_busy,
  output logic        map_pending,
  output logic [63:0] map_rdata,
  output logic        map_refused
);

  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    MACRO,
    DATA,
    CAPTURE,
    DONE
  } state_t;

  state_t      state;
  logic        request;
  logic        read_access;

  // REQUEST SYNCHRONIZER
  sfu_sync u_req_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (map_req),
    .q    (request)
  );

  // HANDSHAKE
  // A request that was seen is carried to the end even if the ring drops it
  // (ring reset), so the access is never cut short.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state             <= IDLE;
      grating_select    <= 1'b0;
      mirror_select     <= 1'b0;
      sram_write_enable <= 1'b0;
      sram_read_enable  <= 1'b0;
      read_access       <= 1'b0;
      map_ack           <= 1'b0;
      map_busy          <= 1'b0;
    end else begin
      grating_select    <= 1'b0;
      mirror_select     <= 1'b0;
      sram_write_enable <= 1'b0;
      sram_read_enable  <= 1'b0;
      case (state)
        IDLE: begin
          if (request) begin
            map_busy <= 1'b1;
            if (core_idle && !bist_block) begin
              state             <= ACCESS;
              grating_select    <= !map_mirror;
              mirror_select     <= map_mirror;
              sram_write_enable <= map_write;
              sram_read_enable  <= !map_write;
              read_access       <= !map_write;
            end else begin
              state   <= DONE;
              map_ack <= 1'b1;
            end
          end
        end
        ACCESS: begin
          state <= MACRO;
        end
        MACRO: begin
          state <= DATA;
        end
        DATA: begin
          state <= CAPTURE;
        end
        CAPTURE: begin
          state   <= DONE;
          map_ack <= 1'b1;
        end
        DONE: begin
          if (!request) begin
            state    <= IDLE;
            map_ack  <= 1'b0;
            map_busy <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign map_pending = request | map_busy;

  assign sram_addr  = map_addr;
  assign sram_wdata = map_wdata;

  // REFUSED FLAG
  // Kept through a core reset, as the read data is: the ring can still see
  // the acknowledge of a declined access for a few ring_clk cycles after the
  // core has cleared it, and it samples this flag then.
  always_ff @(posedge clk) begin
    if (state == IDLE && request && !(core_idle && !bist_block)) begin
      map_refused <= 1'b1;
    end else if (state == CAPTURE) begin
      map_refused <= 1'b0;
    end
  end

  // HELD READ DATA
  always_ff @(posedge clk) begin
    if (state == CAPTURE && read_access) begin
      map_rdata <= map_mirror ? {32'b0, mirror_data} : grating_data;
    end
  end

endmodule
