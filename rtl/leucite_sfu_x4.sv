// Four-lane derivative of the sensor-fusion unit: one frame every four cycles.
module leucite_sfu_x4 (
  input  logic          core_clk,
  input  logic          ring_clk,
  input  logic          core_rst_n,
  input  logic          ring_rst_n,

  input  logic [767:0]  sns_data,
  input  logic          sns_strobe,

  output logic [159:0]  fus_pos,
  output logic [15:0]   fus_slot,
  output logic [3:0]    fus_valid,
  output logic [15:0]   fus_handover,

  input  logic [191:0]  act_in,
  output logic [191:0]  act_out,

  input  logic [47:0]   ring_in_data,
  input  logic          ring_in_valid,
  output logic [47:0]   ring_out_data,
  output logic          ring_out_valid,

  input  logic          bist_en,
  input  logic [2:0]    bist_sel,
  input  logic          bist_men,
  input  logic          bist_wen,
  input  logic          bist_ren,
  input  logic [8:0]    bist_addr,
  input  logic [63:0]   bist_din,
  input  logic [63:0]   bist_bm,
  output logic [63:0]   bist_dout,
  output logic          bist_ready,

  input  logic          scan_mode,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  leucite_sfu #(
    .LANES(4)
  ) u_sfu (
    .*
  );

endmodule
