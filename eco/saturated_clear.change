# SHADOW REGISTER
# CONTROL bit 2 loads under the enable of the other CONTROL bits. Its hold
# mux takes the decoded write enable of shadow_overrun_clear's a22oi (B2)
# and the buffered ring_in_data[2]. No reset, so RESET_B goes high.
cell register sg13g2_sdfrbpq_1 leaf=ring_clk anchor=u_ring_ctrl.shadow_overrun_clear$_DFFE_PP_ CLK=leaf RESET_B=tie1 D=hold.X Q=>u_ring_ctrl.shadow_saturated_clear
cell hold sg13g2_mux2_1 with=register A0=register.Q A1=u_ring_ctrl._274_/B1 S=u_ring_ctrl._261_/B2 X=>u_ring_ctrl.shadow_saturated_clear_next

# READ-BACK OF CONTROL BIT 2
# The control read term joins the data input of ring_data_out[2]'s o21ai.
cell read_term sg13g2_nand2_1 near=u_ring_ctrl._277_ A=u_ring_ctrl._268_/A1 B=register.Q Y=>u_ring_ctrl.control_bit_2_n
cell read_join sg13g2_and2_1 near=u_ring_ctrl._277_ A=u_ring_ctrl._277_/B1 B=read_term.Y X=>u_ring_ctrl.read_bit_2_n
rewire u_ring_ctrl._277_ B1 read_join.X

# CLEAR OF SATURATED
# The token's load term of saturated_clear_q becomes token_enter and either
# clear. The nand2 that formed it with overrun_clear alone also clears the
# overrun flag, so it stays as it is.
cell clear_term sg13g2_o21ai_1 near=u_frame._168_ A1=u_frame._164_/B A2=register.Q B1=u_frame._164_/A Y=>u_frame.saturated_clear_load_n
rewire u_frame._168_ B1 clear_term.Y

# ID 0x5F22
tie u_ring_ctrl.u_id.g_bit[4].g_high.u_cell spare_id_4
tie u_ring_ctrl.u_id.g_bit[5].g_low.u_cell spare_id_5
