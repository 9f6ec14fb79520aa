# Written by eco/spare_map.py from saturated_clear.change and the start's DEF
connect spare_09_07_0 Q u_ring_ctrl.shadow_saturated_clear
connect spare_09_07_0 CLK clock_leaf_679_2_net
connect spare_09_07_0 D u_ring_ctrl.shadow_saturated_clear_next
connect spare_09_07_0 RESET_B spare_09_07_tiehi_0_net
connect spare_09_07_3 X u_ring_ctrl.shadow_saturated_clear_next
connect spare_09_07_3 A0 u_ring_ctrl.shadow_saturated_clear
connect spare_09_07_3 A1 net359
connect spare_09_07_3 S u_ring_ctrl._128_
connect spare_09_07_8 Y u_ring_ctrl.control_bit_2_n
connect spare_09_07_8 A u_ring_ctrl._121_
connect spare_09_07_8 B u_ring_ctrl.shadow_saturated_clear
connect spare_09_07_7 X u_ring_ctrl.read_bit_2_n
connect spare_09_07_7 A u_ring_ctrl._145_
connect spare_09_07_7 B u_ring_ctrl.control_bit_2_n
connect spare_10_08_6 Y u_frame.saturated_clear_load_n
connect spare_10_08_6 A1 _3831_
connect spare_10_08_6 A2 u_ring_ctrl.shadow_saturated_clear
connect spare_10_08_6 B1 net6374
connect u_ring_ctrl._277_ B1 u_ring_ctrl.read_bit_2_n
connect u_frame._168_ B1 u_frame.saturated_clear_load_n
disconnect u_ring_ctrl.u_id.g_bit[4].g_high.u_cell L_HI
connect spare_id_4 L_LO u_ring_ctrl._041_
disconnect u_ring_ctrl.u_id.g_bit[5].g_low.u_cell L_LO
connect spare_id_5 L_HI u_ring_ctrl._042_
