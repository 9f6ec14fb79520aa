rtl/sfu_clock_gate.sv
rtl/sfu_clock_mux.sv
rtl/sfu_sync.sv
rtl/sfu_reset_sync.sv
rtl/sfu_id_tie.sv
rtl/sfu_sram_512x64.sv
rtl/sfu_sram_512x32.sv
rtl/sfu_exchange_cell.sv
rtl/sfu_benes.sv
rtl/sfu_capture.sv
rtl/sfu_slot_register.sv
rtl/sfu_frame_ctrl.sv
rtl/sfu_act_stage.sv
rtl/sfu_lane_index.sv
rtl/sfu_lane_delay.sv
rtl/sfu_lane_address.sv
rtl/sfu_lane_lerp.sv
rtl/sfu_lane_interp.sv
rtl/sfu_lane_filter.sv
rtl/sfu_lane_handover.sv
rtl/sfu_lane.sv
rtl/sfu_map_access.sv
rtl/sfu_bist_port.sv
rtl/sfu_ring_ctrl.sv
rtl/sfu_ring_route.sv
rtl/sfu_ring_lane.sv
rtl/sfu_ring_map.sv
rtl/leucite_sfu.sv
