// Top level of the stage metrology sensor-fusion and handover unit.
module leucite_sfu #(
  parameter int LANES = 2
) (
  input  logic                core_clk,
  input  logic                ring_clk,
  input  logic                core_rst_n,
  input  logic                ring_rst_n,

  input  logic [767:0]        sns_data,
  input  logic                sns_strobe,

  output logic [40*LANES-1:0] fus_pos,
  output logic [4*LANES-1:0]  fus_slot,
  output logic [LANES-1:0]    fus_valid,
  output logic [15:0]         fus_handover,

  input  logic [191:0]        act_in,
  output logic [191:0]        act_out,

  input  logic [47:0]         ring_in_data,
  input  logic                ring_in_valid,
  output logic [47:0]         ring_out_data,
  output logic                ring_out_valid,

  input  logic                bist_en,
  input  logic [$clog2(2*LANES)-1:0] bist_sel,
  input  logic                bist_men,
  input  logic                bist_wen,
  input  logic                bist_ren,
  input  logic [8:0]          bist_addr,
  input  logic [63:0]         bist_din,
  input  logic [63:0]         bist_bm,
  output logic [63:0]         bist_dout,
  output logic                bist_ready,

  input  logic                scan_mode,
  input  logic                scan_en,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

  localparam int SLOTS = 16 / LANES;

  // CLOCKS AND RESETS
  logic ring_domain_clk;
  logic core_rst_sync_n;
  logic ring_rst_sync_n;

  sfu_clock_mux u_ring_clock_mux (
    .clk_func(ring_clk),
    .clk_test(core_clk),
    .select  (scan_mode),
    .clk_out (ring_domain_clk)
  );

  sfu_reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_rst_sync_n)
  );

  sfu_reset_sync u_ring_reset (
    .clk      (ring_domain_clk),
    .rst_n_in (ring_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(ring_rst_sync_n)
  );

  // FRAME PATH
  logic                        capture_load;
  logic                        slot_load;
  logic [831:0]                channel_words;
  logic [831:0]                routed_words;
  logic [831:0]                slot_words;
  logic [55:0]                 active_route;
  logic                        slot_valid;
  logic [$clog2(SLOTS)-1:0]    slot_index;
  logic                        slot_token;
  logic                        history_clear;
  logic                        commit_req;
  logic                        commit_ack;
  logic                        commit_busy;
  logic                        core_idle;
  logic                        overrun;
  logic                        shadow_run;
  logic                        shadow_overrun_clear;
  logic                        shadow_saturated_clear;
  logic [55:0]                 shadow_route;
  logic [LANES-1:0]            token_done;
  logic [LANES-1:0]            lane_busy;
  logic [LANES-1:0]            lane_clip;
  logic [LANES-1:0]            lane_token;
  logic                        saturated;
  logic                        bist_active;
  logic                        bist_block;

  sfu_capture u_capture (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .capture_load (capture_load),
    .sns_data     (sns_data),
    .channel_words(channel_words)
  );

  sfu_benes u_benes (
    .channel_words(channel_words),
    .route        (active_route),
    .slot_words   (routed_words)
  );

  sfu_slot_register u_slots (
    .clk         (core_clk),
    .scan_en     (scan_en),
    .slot_load   (slot_load),
    .routed_words(routed_words),
    .slot_words  (slot_words)
  );

  sfu_frame_ctrl #(
    .LANES(LANES)
  ) u_frame (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .scan_en             (scan_en),
    .sns_strobe          (sns_strobe),
    .bist_active         (bist_active),
    .commit_req          (commit_req),
    .shadow_run          (shadow_run),
    .shadow_overrun_clear(shadow_overrun_clear),
    .shadow_saturated_clear(shadow_saturated_clear),
    .shadow_route        (shadow_route),
    .token_done          (token_done),
    .lane_busy           (lane_busy),
    .output_clip         (lane_clip),
    .output_token        (lane_token),
    .capture_load        (capture_load),
    .slot_load           (slot_load),
    .slot_valid          (slot_valid),
    .slot_index          (slot_index),
    .slot_token          (slot_token),
    .history_clear       (history_clear),
    .active_route        (active_route),
    .commit_ack          (commit_ack),
    .commit_busy         (commit_busy),
    .core_idle           (core_idle),
    .overrun             (overrun),
    .saturated           (saturated)
  );

  // ACTUATOR STAGE
  sfu_act_stage #(
    .WIDTH(192)
  ) u_act (
    .clk    (core_clk),
    .rst_n  (core_rst_sync_n),
    .act_in (act_in),
    .act_out(act_out)
  );

  // RING
  logic                      ring_valid [LANES+4];
  logic [47:0]               ring_data  [LANES+4];
  logic                      outstanding;
  logic [LANES+1:0]          node_refused;             // route, lanes, map
  logic                      map_outstanding;
  logic                      map_refused_event;
  logic [SLOTS*28-1:0]       shadow_grating [LANES];
  logic [SLOTS*27-1:0]       shadow_mirror  [LANES];
  logic [SLOTS/2*18-1:0]     shadow_alpha   [LANES];
  logic [SLOTS/2*18-1:0]     shadow_gain    [LANES];
  logic [LANES-1:0]          map_req;
  logic                      map_mirror;
  logic [8:0]                map_addr;
  logic                      map_write;
  logic [63:0]               map_wdata;
  logic [LANES-1:0]          map_ack;
  logic [LANES-1:0]          map_busy;
  logic [LANES-1:0]          map_pending;
  logic [LANES*64-1:0]       map_rdata;
  logic [LANES-1:0]          map_refused;

  assign ring_valid[0] = ring_in_valid;
  assign ring_data[0]  = ring_in_data;

  sfu_ring_ctrl #(
    .LANES(LANES)
  ) u_ring_ctrl (
    .clk                 (ring_domain_clk),
    .rst_n               (ring_rst_sync_n),
    .ring_valid_in       (ring_valid[0]),
    .ring_data_in        (ring_data[0]),
    .ring_valid_out      (ring_valid[1]),
    .ring_data_out       (ring_data[1]),
    .shadow_run          (shadow_run),
    .shadow_overrun_clear(shadow_overrun_clear),
    .shadow_saturated_clear(shadow_saturated_clear),
    .commit_req          (commit_req),
    .commit_ack          (commit_ack),
    .commit_busy         (commit_busy),
    .core_idle           (core_idle),
    .overrun             (overrun),
    .saturated           (saturated),
    .bist_active         (bist_active),
    .map_outstanding     (map_outstanding),
    .map_refused_event   (map_refused_event),
    .node_refused        (node_refused),
    .outstanding         (outstanding)
  );

  sfu_ring_route u_ring_route (
    .clk           (ring_domain_clk),
    .rst_n         (ring_rst_sync_n),
    .scan_en       (scan_en),
    .ring_valid_in (ring_valid[1]),
    .ring_data_in  (ring_data[1]),
    .ring_valid_out(ring_valid[2]),
    .ring_data_out (ring_data[2]),
    .outstanding   (outstanding),
    .refused       (node_refused[0]),
    .shadow_route  (shadow_route)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_ring_lane
    sfu_ring_lane #(
      .LANES(LANES),
      .LANE (l)
    ) u_ring_lane (
      .clk           (ring_domain_clk),
      .rst_n         (ring_rst_sync_n),
      .scan_en       (scan_en),
      .ring_valid_in (ring_valid[2+l]),
      .ring_data_in  (ring_data[2+l]),
      .ring_valid_out(ring_valid[3+l]),
      .ring_data_out (ring_data[3+l]),
      .outstanding   (outstanding),
      .refused       (node_refused[1+l]),
      .shadow_grating(shadow_grating[l]),
      .shadow_mirror (shadow_mirror[l]),
      .shadow_alpha  (shadow_alpha[l]),
      .shadow_gain   (shadow_gain[l])
    );
  end

  sfu_ring_map #(
    .LANES(LANES)
  ) u_ring_map (
    .clk              (ring_domain_clk),
    .rst_n            (ring_rst_sync_n),
    .scan_en          (scan_en),
    .ring_valid_in    (ring_valid[2+LANES]),
    .ring_data_in     (ring_data[2+LANES]),
    .ring_valid_out   (ring_valid[3+LANES]),
    .ring_data_out    (ring_data[3+LANES]),
    .outstanding      (outstanding),
    .refused          (node_refused[1+LANES]),
    .map_outstanding  (map_outstanding),
    .map_refused_event(map_refused_event),
    .map_req          (map_req),
    .map_mirror       (map_mirror),
    .map_addr         (map_addr),
    .map_write        (map_write),
    .map_wdata        (map_wdata),
    .map_ack          (map_ack),
    .map_busy         (map_busy),
    .map_rdata        (map_rdata),
    .map_refused      (map_refused)
  );

  assign ring_out_valid = ring_valid[3+LANES];
  assign ring_out_data  = ring_data[3+LANES];

  // BIST PORT
  logic                  macro_mode;
  logic [2*LANES-1:0]    macro_men;
  logic                  macro_wen;
  logic                  macro_ren;
  logic [8:0]            macro_addr;
  logic [63:0]           macro_din;
  logic [63:0]           macro_bm;
  logic [LANES*64-1:0]   grating_data;
  logic [LANES*32-1:0]   mirror_data;

  sfu_bist_port #(
    .LANES(LANES)
  ) u_bist (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .bist_en     (bist_en),
    .bist_sel    (bist_sel),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .bist_bm     (bist_bm),
    .bist_dout   (bist_dout),
    .bist_ready  (bist_ready),
    .core_idle   (core_idle),
    .map_pending (map_pending),
    .bist_active (bist_active),
    .bist_block  (bist_block),
    .macro_mode  (macro_mode),
    .macro_men   (macro_men),
    .macro_wen   (macro_wen),
    .macro_ren   (macro_ren),
    .macro_addr  (macro_addr),
    .macro_din   (macro_din),
    .macro_bm    (macro_bm),
    .grating_data(grating_data),
    .mirror_data (mirror_data)
  );

  // LANES
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [8:0]  lane_grating_addr;
    logic        lane_grating_read;
    logic [8:0]  lane_mirror_addr;
    logic        lane_mirror_read;
    logic        grating_select;
    logic        mirror_select;
    logic [8:0]  sram_addr;
    logic        sram_write_enable;
    logic        sram_read_enable;
    logic [63:0] sram_wdata;

    sfu_lane #(
      .LANES(LANES),
      .LANE (l)
    ) u_lane (
      .clk           (core_clk),
      .rst_n         (core_rst_sync_n),
      .scan_en       (scan_en),
      .slot_valid    (slot_valid),
      .slot_index    (slot_index),
      .slot_token    (slot_token),
      .history_clear (history_clear),
      .slot_words    (slot_words),
      .shadow_grating(shadow_grating[l]),
      .shadow_mirror (shadow_mirror[l]),
      .shadow_alpha  (shadow_alpha[l]),
      .shadow_gain   (shadow_gain[l]),
      .grating_addr  (lane_grating_addr),
      .grating_read  (lane_grating_read),
      .grating_data  (grating_data[64*l+:64]),
      .mirror_addr   (lane_mirror_addr),
      .mirror_read   (lane_mirror_read),
      .mirror_data   (mirror_data[32*l+:32]),
      .out_valid     (fus_valid[l]),
      .out_slot      (fus_slot[4*l+:4]),
      .out_pos       (fus_pos[40*l+:40]),
      .handover      (fus_handover[SLOTS*l+:SLOTS]),
      .out_clip      (lane_clip[l]),
      .out_token     (lane_token[l]),
      .token_done    (token_done[l]),
      .busy          (lane_busy[l])
    );

    sfu_map_access #(
      .LANE(l)
    ) u_map (
      .clk              (core_clk),
      .rst_n            (core_rst_sync_n),
      .map_req          (map_req[l]),
      .map_mirror       (map_mirror),
      .map_addr         (map_addr),
      .map_write        (map_write),
      .map_wdata        (map_wdata),
      .core_idle        (core_idle),
      .bist_block       (bist_block),
      .grating_select   (grating_select),
      .mirror_select    (mirror_select),
      .sram_addr        (sram_addr),
      .sram_write_enable(sram_write_enable),
      .sram_read_enable (sram_read_enable),
      .sram_wdata       (sram_wdata),
      .grating_data     (grating_data[64*l+:64]),
      .mirror_data      (mirror_data[32*l+:32]),
      .map_ack          (map_ack[l]),
      .map_busy         (map_busy[l]),
      .map_pending      (map_pending[l]),
      .map_rdata        (map_rdata[64*l+:64]),
      .map_refused      (map_refused[l])
    );

    sfu_sram_512x64 u_grating (
      .clk             (core_clk),
      .rst_n           (core_rst_sync_n),
      .lane_addr       (lane_grating_addr),
      .lane_read       (lane_grating_read),
      .map_select      (grating_select),
      .map_addr        (sram_addr),
      .map_write_enable(sram_write_enable),
      .map_read_enable (sram_read_enable),
      .map_wdata       (sram_wdata),
      .bist_mode       (macro_mode),
      .bist_men        (macro_men[2*l]),
      .bist_wen        (macro_wen),
      .bist_ren        (macro_ren),
      .bist_addr       (macro_addr),
      .bist_din        (macro_din),
      .bist_bm         (macro_bm),
      .read_data       (grating_data[64*l+:64])
    );

    sfu_sram_512x32 u_mirror (
      .clk             (core_clk),
      .rst_n           (core_rst_sync_n),
      .lane_addr       (lane_mirror_addr),
      .lane_read       (lane_mirror_read),
      .map_select      (mirror_select),
      .map_addr        (sram_addr),
      .map_write_enable(sram_write_enable),
      .map_read_enable (sram_read_enable),
      .map_wdata       (sram_wdata[31:0]),
      .bist_mode       (macro_mode),
      .bist_men        (macro_men[2*l+1]),
      .bist_wen        (macro_wen),
      .bist_ren        (macro_ren),
      .bist_addr       (macro_addr),
      .bist_din        (macro_din[31:0]),
      .bist_bm         (macro_bm[31:0]),
      .read_data       (mirror_data[32*l+:32])
    );
  end

  // SCAN
  // The chains are stitched after placement, so scan_in has no load and
  // scan_out is tied low in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] scan_in_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_in_unused = scan_in;
  assign scan_out       = '0;

endmodule
