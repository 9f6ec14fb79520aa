# libraries: sg13g2_stdcell_slow_1p08V_125C.lib, RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib, RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
###############################################################################
# Created by write_sdc
###############################################################################
current_design leucite_sfu_x4
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name core_clk -period 50.0000 [get_ports {core_clk}]
set_clock_uncertainty -setup 1.5000 core_clk
set_clock_uncertainty -hold 0.0500 core_clk
set_propagated_clock [get_clocks {core_clk}]
set_input_delay 0.1000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_sfu.g_lane[0].u_lane.u_filter.r1_product_high[0]$_DFF_P_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 25.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_sfu.g_lane[0].u_lane.u_filter.r1_product_high[0]$_DFF_P_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 0.1000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_sfu.g_lane[0].u_lane.u_filter.r1_product_high[0]$_DFF_P_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 25.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_sfu.g_lane[0].u_lane.u_filter.r1_product_high[0]$_DFF_P_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 0.1000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_sfu.g_lane[0].u_lane.u_filter.r1_product_high[0]$_DFF_P_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 25.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_sfu.g_lane[0].u_lane.u_filter.r1_product_high[0]$_DFF_P_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 0.1000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_sfu.g_lane[0].u_lane.u_filter.r1_product_high[0]$_DFF_P_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 25.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_sfu.g_lane[0].u_lane.u_filter.r1_product_high[0]$_DFF_P_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 0.1000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_sfu.g_lane[0].u_lane.u_filter.r1_product_high[0]$_DFF_P_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 25.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_sfu.g_lane[0].u_lane.u_filter.r1_product_high[0]$_DFF_P_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 0.1000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_sfu.g_lane[0].u_lane.u_filter.r1_product_high[0]$_DFF_P_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 25.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_sfu.g_lane[0].u_lane.u_filter.r1_product_high[0]$_DFF_P_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 0.1000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_sfu.g_lane[0].u_lane.u_filter.r1_product_high[0]$_DFF_P_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 25.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_sfu.g_lane[0].u_lane.u_filter.r1_product_high[0]$_DFF_P_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 0.1000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_sfu.g_lane[0].u_lane.u_filter.r1_product_high[0]$_DFF_P_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 25.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_sfu.g_lane[0].u_lane.u_filter.r1_product_high[0]$_DFF_P_/CLK}] [get_ports {scan_in[7]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_sfu.g_lane[0].u_lane.u_filter.r1_product_high[0]$_DFF_P_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 25.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_sfu.g_lane[0].u_lane.u_filter.r1_product_high[0]$_DFF_P_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_sfu.g_lane[0].u_lane.u_filter.r1_product_high[0]$_DFF_P_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 25.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_sfu.g_lane[0].u_lane.u_filter.r1_product_high[0]$_DFF_P_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_sfu.g_lane[0].u_lane.u_filter.r1_product_high[0]$_DFF_P_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 25.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_sfu.g_lane[0].u_lane.u_filter.r1_product_high[0]$_DFF_P_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_sfu.g_lane[0].u_lane.u_filter.r1_product_high[0]$_DFF_P_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 25.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_sfu.g_lane[0].u_lane.u_filter.r1_product_high[0]$_DFF_P_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_sfu.g_lane[0].u_lane.u_filter.r1_product_high[0]$_DFF_P_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 25.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_sfu.g_lane[0].u_lane.u_filter.r1_product_high[0]$_DFF_P_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_sfu.g_lane[0].u_lane.u_filter.r1_product_high[0]$_DFF_P_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 25.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_sfu.g_lane[0].u_lane.u_filter.r1_product_high[0]$_DFF_P_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_sfu.g_lane[0].u_lane.u_filter.r1_product_high[0]$_DFF_P_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 25.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_sfu.g_lane[0].u_lane.u_filter.r1_product_high[0]$_DFF_P_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_sfu.g_lane[0].u_lane.u_filter.r1_product_high[0]$_DFF_P_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 25.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_sfu.g_lane[0].u_lane.u_filter.r1_product_high[0]$_DFF_P_/CLK}] [get_ports {scan_out[7]}]
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {act_in[0]}]\
           [get_ports {act_in[100]}]\
           [get_ports {act_in[101]}]\
           [get_ports {act_in[102]}]\
           [get_ports {act_in[103]}]\
           [get_ports {act_in[104]}]\
           [get_ports {act_in[105]}]\
           [get_ports {act_in[106]}]\
           [get_ports {act_in[107]}]\
           [get_ports {act_in[108]}]\
           [get_ports {act_in[109]}]\
           [get_ports {act_in[10]}]\
           [get_ports {act_in[110]}]\
           [get_ports {act_in[111]}]\
           [get_ports {act_in[112]}]\
           [get_ports {act_in[113]}]\
           [get_ports {act_in[114]}]\
           [get_ports {act_in[115]}]\
           [get_ports {act_in[116]}]\
           [get_ports {act_in[117]}]\
           [get_ports {act_in[118]}]\
           [get_ports {act_in[119]}]\
           [get_ports {act_in[11]}]\
           [get_ports {act_in[120]}]\
           [get_ports {act_in[121]}]\
           [get_ports {act_in[122]}]\
           [get_ports {act_in[123]}]\
           [get_ports {act_in[124]}]\
           [get_ports {act_in[125]}]\
           [get_ports {act_in[126]}]\
           [get_ports {act_in[127]}]\
           [get_ports {act_in[128]}]\
           [get_ports {act_in[129]}]\
           [get_ports {act_in[12]}]\
           [get_ports {act_in[130]}]\
           [get_ports {act_in[131]}]\
           [get_ports {act_in[132]}]\
           [get_ports {act_in[133]}]\
           [get_ports {act_in[134]}]\
           [get_ports {act_in[135]}]\
           [get_ports {act_in[136]}]\
           [get_ports {act_in[137]}]\
           [get_ports {act_in[138]}]\
           [get_ports {act_in[139]}]\
           [get_ports {act_in[13]}]\
           [get_ports {act_in[140]}]\
           [get_ports {act_in[141]}]\
           [get_ports {act_in[142]}]\
           [get_ports {act_in[143]}]\
           [get_ports {act_in[144]}]\
           [get_ports {act_in[145]}]\
           [get_ports {act_in[146]}]\
           [get_ports {act_in[147]}]\
           [get_ports {act_in[148]}]\
           [get_ports {act_in[149]}]\
           [get_ports {act_in[14]}]\
           [get_ports {act_in[150]}]\
           [get_ports {act_in[151]}]\
           [get_ports {act_in[152]}]\
           [get_ports {act_in[153]}]\
           [get_ports {act_in[154]}]\
           [get_ports {act_in[155]}]\
           [get_ports {act_in[156]}]\
           [get_ports {act_in[157]}]\
           [get_ports {act_in[158]}]\
           [get_ports {act_in[159]}]\
           [get_ports {act_in[15]}]\
           [get_ports {act_in[160]}]\
           [get_ports {act_in[161]}]\
           [get_ports {act_in[162]}]\
           [get_ports {act_in[163]}]\
           [get_ports {act_in[164]}]\
           [get_ports {act_in[165]}]\
           [get_ports {act_in[166]}]\
           [get_ports {act_in[167]}]\
           [get_ports {act_in[168]}]\
           [get_ports {act_in[169]}]\
           [get_ports {act_in[16]}]\
           [get_ports {act_in[170]}]\
           [get_ports {act_in[171]}]\
           [get_ports {act_in[172]}]\
           [get_ports {act_in[173]}]\
           [get_ports {act_in[174]}]\
           [get_ports {act_in[175]}]\
           [get_ports {act_in[176]}]\
           [get_ports {act_in[177]}]\
           [get_ports {act_in[178]}]\
           [get_ports {act_in[179]}]\
           [get_ports {act_in[17]}]\
           [get_ports {act_in[180]}]\
           [get_ports {act_in[181]}]\
           [get_ports {act_in[182]}]\
           [get_ports {act_in[183]}]\
           [get_ports {act_in[184]}]\
           [get_ports {act_in[185]}]\
           [get_ports {act_in[186]}]\
           [get_ports {act_in[187]}]\
           [get_ports {act_in[188]}]\
           [get_ports {act_in[189]}]\
           [get_ports {act_in[18]}]\
           [get_ports {act_in[190]}]\
           [get_ports {act_in[191]}]\
           [get_ports {act_in[19]}]\
           [get_ports {act_in[1]}]\
           [get_ports {act_in[20]}]\
           [get_ports {act_in[21]}]\
           [get_ports {act_in[22]}]\
           [get_ports {act_in[23]}]\
           [get_ports {act_in[24]}]\
           [get_ports {act_in[25]}]\
           [get_ports {act_in[26]}]\
           [get_ports {act_in[27]}]\
           [get_ports {act_in[28]}]\
           [get_ports {act_in[29]}]\
           [get_ports {act_in[2]}]\
           [get_ports {act_in[30]}]\
           [get_ports {act_in[31]}]\
           [get_ports {act_in[32]}]\
           [get_ports {act_in[33]}]\
           [get_ports {act_in[34]}]\
           [get_ports {act_in[35]}]\
           [get_ports {act_in[36]}]\
           [get_ports {act_in[37]}]\
           [get_ports {act_in[38]}]\
           [get_ports {act_in[39]}]\
           [get_ports {act_in[3]}]\
           [get_ports {act_in[40]}]\
           [get_ports {act_in[41]}]\
           [get_ports {act_in[42]}]\
           [get_ports {act_in[43]}]\
           [get_ports {act_in[44]}]\
           [get_ports {act_in[45]}]\
           [get_ports {act_in[46]}]\
           [get_ports {act_in[47]}]\
           [get_ports {act_in[48]}]\
           [get_ports {act_in[49]}]\
           [get_ports {act_in[4]}]\
           [get_ports {act_in[50]}]\
           [get_ports {act_in[51]}]\
           [get_ports {act_in[52]}]\
           [get_ports {act_in[53]}]\
           [get_ports {act_in[54]}]\
           [get_ports {act_in[55]}]\
           [get_ports {act_in[56]}]\
           [get_ports {act_in[57]}]\
           [get_ports {act_in[58]}]\
           [get_ports {act_in[59]}]\
           [get_ports {act_in[5]}]\
           [get_ports {act_in[60]}]\
           [get_ports {act_in[61]}]\
           [get_ports {act_in[62]}]\
           [get_ports {act_in[63]}]\
           [get_ports {act_in[64]}]\
           [get_ports {act_in[65]}]\
           [get_ports {act_in[66]}]\
           [get_ports {act_in[67]}]\
           [get_ports {act_in[68]}]\
           [get_ports {act_in[69]}]\
           [get_ports {act_in[6]}]\
           [get_ports {act_in[70]}]\
           [get_ports {act_in[71]}]\
           [get_ports {act_in[72]}]\
           [get_ports {act_in[73]}]\
           [get_ports {act_in[74]}]\
           [get_ports {act_in[75]}]\
           [get_ports {act_in[76]}]\
           [get_ports {act_in[77]}]\
           [get_ports {act_in[78]}]\
           [get_ports {act_in[79]}]\
           [get_ports {act_in[7]}]\
           [get_ports {act_in[80]}]\
           [get_ports {act_in[81]}]\
           [get_ports {act_in[82]}]\
           [get_ports {act_in[83]}]\
           [get_ports {act_in[84]}]\
           [get_ports {act_in[85]}]\
           [get_ports {act_in[86]}]\
           [get_ports {act_in[87]}]\
           [get_ports {act_in[88]}]\
           [get_ports {act_in[89]}]\
           [get_ports {act_in[8]}]\
           [get_ports {act_in[90]}]\
           [get_ports {act_in[91]}]\
           [get_ports {act_in[92]}]\
           [get_ports {act_in[93]}]\
           [get_ports {act_in[94]}]\
           [get_ports {act_in[95]}]\
           [get_ports {act_in[96]}]\
           [get_ports {act_in[97]}]\
           [get_ports {act_in[98]}]\
           [get_ports {act_in[99]}]\
           [get_ports {act_in[9]}]\
           [get_ports {bist_addr[0]}]\
           [get_ports {bist_addr[1]}]\
           [get_ports {bist_addr[2]}]\
           [get_ports {bist_addr[3]}]\
           [get_ports {bist_addr[4]}]\
           [get_ports {bist_addr[5]}]\
           [get_ports {bist_addr[6]}]\
           [get_ports {bist_addr[7]}]\
           [get_ports {bist_addr[8]}]\
           [get_ports {bist_bm[0]}]\
           [get_ports {bist_bm[10]}]\
           [get_ports {bist_bm[11]}]\
           [get_ports {bist_bm[12]}]\
           [get_ports {bist_bm[13]}]\
           [get_ports {bist_bm[14]}]\
           [get_ports {bist_bm[15]}]\
           [get_ports {bist_bm[16]}]\
           [get_ports {bist_bm[17]}]\
           [get_ports {bist_bm[18]}]\
           [get_ports {bist_bm[19]}]\
           [get_ports {bist_bm[1]}]\
           [get_ports {bist_bm[20]}]\
           [get_ports {bist_bm[21]}]\
           [get_ports {bist_bm[22]}]\
           [get_ports {bist_bm[23]}]\
           [get_ports {bist_bm[24]}]\
           [get_ports {bist_bm[25]}]\
           [get_ports {bist_bm[26]}]\
           [get_ports {bist_bm[27]}]\
           [get_ports {bist_bm[28]}]\
           [get_ports {bist_bm[29]}]\
           [get_ports {bist_bm[2]}]\
           [get_ports {bist_bm[30]}]\
           [get_ports {bist_bm[31]}]\
           [get_ports {bist_bm[32]}]\
           [get_ports {bist_bm[33]}]\
           [get_ports {bist_bm[34]}]\
           [get_ports {bist_bm[35]}]\
           [get_ports {bist_bm[36]}]\
           [get_ports {bist_bm[37]}]\
           [get_ports {bist_bm[38]}]\
           [get_ports {bist_bm[39]}]\
           [get_ports {bist_bm[3]}]\
           [get_ports {bist_bm[40]}]\
           [get_ports {bist_bm[41]}]\
           [get_ports {bist_bm[42]}]\
           [get_ports {bist_bm[43]}]\
           [get_ports {bist_bm[44]}]\
           [get_ports {bist_bm[45]}]\
           [get_ports {bist_bm[46]}]\
           [get_ports {bist_bm[47]}]\
           [get_ports {bist_bm[48]}]\
           [get_ports {bist_bm[49]}]\
           [get_ports {bist_bm[4]}]\
           [get_ports {bist_bm[50]}]\
           [get_ports {bist_bm[51]}]\
           [get_ports {bist_bm[52]}]\
           [get_ports {bist_bm[53]}]\
           [get_ports {bist_bm[54]}]\
           [get_ports {bist_bm[55]}]\
           [get_ports {bist_bm[56]}]\
           [get_ports {bist_bm[57]}]\
           [get_ports {bist_bm[58]}]\
           [get_ports {bist_bm[59]}]\
           [get_ports {bist_bm[5]}]\
           [get_ports {bist_bm[60]}]\
           [get_ports {bist_bm[61]}]\
           [get_ports {bist_bm[62]}]\
           [get_ports {bist_bm[63]}]\
           [get_ports {bist_bm[6]}]\
           [get_ports {bist_bm[7]}]\
           [get_ports {bist_bm[8]}]\
           [get_ports {bist_bm[9]}]\
           [get_ports {bist_din[0]}]\
           [get_ports {bist_din[10]}]\
           [get_ports {bist_din[11]}]\
           [get_ports {bist_din[12]}]\
           [get_ports {bist_din[13]}]\
           [get_ports {bist_din[14]}]\
           [get_ports {bist_din[15]}]\
           [get_ports {bist_din[16]}]\
           [get_ports {bist_din[17]}]\
           [get_ports {bist_din[18]}]\
           [get_ports {bist_din[19]}]\
           [get_ports {bist_din[1]}]\
           [get_ports {bist_din[20]}]\
           [get_ports {bist_din[21]}]\
           [get_ports {bist_din[22]}]\
           [get_ports {bist_din[23]}]\
           [get_ports {bist_din[24]}]\
           [get_ports {bist_din[25]}]\
           [get_ports {bist_din[26]}]\
           [get_ports {bist_din[27]}]\
           [get_ports {bist_din[28]}]\
           [get_ports {bist_din[29]}]\
           [get_ports {bist_din[2]}]\
           [get_ports {bist_din[30]}]\
           [get_ports {bist_din[31]}]\
           [get_ports {bist_din[32]}]\
           [get_ports {bist_din[33]}]\
           [get_ports {bist_din[34]}]\
           [get_ports {bist_din[35]}]\
           [get_ports {bist_din[36]}]\
           [get_ports {bist_din[37]}]\
           [get_ports {bist_din[38]}]\
           [get_ports {bist_din[39]}]\
           [get_ports {bist_din[3]}]\
           [get_ports {bist_din[40]}]\
           [get_ports {bist_din[41]}]\
           [get_ports {bist_din[42]}]\
           [get_ports {bist_din[43]}]\
           [get_ports {bist_din[44]}]\
           [get_ports {bist_din[45]}]\
           [get_ports {bist_din[46]}]\
           [get_ports {bist_din[47]}]\
           [get_ports {bist_din[48]}]\
           [get_ports {bist_din[49]}]\
           [get_ports {bist_din[4]}]\
           [get_ports {bist_din[50]}]\
           [get_ports {bist_din[51]}]\
           [get_ports {bist_din[52]}]\
           [get_ports {bist_din[53]}]\
           [get_ports {bist_din[54]}]\
           [get_ports {bist_din[55]}]\
           [get_ports {bist_din[56]}]\
           [get_ports {bist_din[57]}]\
           [get_ports {bist_din[58]}]\
           [get_ports {bist_din[59]}]\
           [get_ports {bist_din[5]}]\
           [get_ports {bist_din[60]}]\
           [get_ports {bist_din[61]}]\
           [get_ports {bist_din[62]}]\
           [get_ports {bist_din[63]}]\
           [get_ports {bist_din[6]}]\
           [get_ports {bist_din[7]}]\
           [get_ports {bist_din[8]}]\
           [get_ports {bist_din[9]}]\
           [get_ports {bist_en}]\
           [get_ports {bist_men}]\
           [get_ports {bist_ren}]\
           [get_ports {bist_sel[0]}]\
           [get_ports {bist_sel[1]}]\
           [get_ports {bist_sel[2]}]\
           [get_ports {bist_wen}]\
           [get_ports {core_rst_n}]\
           [get_ports {ring_in_data[0]}]\
           [get_ports {ring_in_data[10]}]\
           [get_ports {ring_in_data[11]}]\
           [get_ports {ring_in_data[12]}]\
           [get_ports {ring_in_data[13]}]\
           [get_ports {ring_in_data[14]}]\
           [get_ports {ring_in_data[15]}]\
           [get_ports {ring_in_data[16]}]\
           [get_ports {ring_in_data[17]}]\
           [get_ports {ring_in_data[18]}]\
           [get_ports {ring_in_data[19]}]\
           [get_ports {ring_in_data[1]}]\
           [get_ports {ring_in_data[20]}]\
           [get_ports {ring_in_data[21]}]\
           [get_ports {ring_in_data[22]}]\
           [get_ports {ring_in_data[23]}]\
           [get_ports {ring_in_data[24]}]\
           [get_ports {ring_in_data[25]}]\
           [get_ports {ring_in_data[26]}]\
           [get_ports {ring_in_data[27]}]\
           [get_ports {ring_in_data[28]}]\
           [get_ports {ring_in_data[29]}]\
           [get_ports {ring_in_data[2]}]\
           [get_ports {ring_in_data[30]}]\
           [get_ports {ring_in_data[31]}]\
           [get_ports {ring_in_data[32]}]\
           [get_ports {ring_in_data[33]}]\
           [get_ports {ring_in_data[34]}]\
           [get_ports {ring_in_data[35]}]\
           [get_ports {ring_in_data[36]}]\
           [get_ports {ring_in_data[37]}]\
           [get_ports {ring_in_data[38]}]\
           [get_ports {ring_in_data[39]}]\
           [get_ports {ring_in_data[3]}]\
           [get_ports {ring_in_data[40]}]\
           [get_ports {ring_in_data[41]}]\
           [get_ports {ring_in_data[42]}]\
           [get_ports {ring_in_data[43]}]\
           [get_ports {ring_in_data[44]}]\
           [get_ports {ring_in_data[45]}]\
           [get_ports {ring_in_data[46]}]\
           [get_ports {ring_in_data[47]}]\
           [get_ports {ring_in_data[4]}]\
           [get_ports {ring_in_data[5]}]\
           [get_ports {ring_in_data[6]}]\
           [get_ports {ring_in_data[7]}]\
           [get_ports {ring_in_data[8]}]\
           [get_ports {ring_in_data[9]}]\
           [get_ports {ring_in_valid}]\
           [get_ports {ring_rst_n}]\
           [get_ports {sns_data[0]}]\
           [get_ports {sns_data[100]}]\
           [get_ports {sns_data[101]}]\
           [get_ports {sns_data[102]}]\
           [get_ports {sns_data[103]}]\
           [get_ports {sns_data[104]}]\
           [get_ports {sns_data[105]}]\
           [get_ports {sns_data[106]}]\
           [get_ports {sns_data[107]}]\
           [get_ports {sns_data[108]}]\
           [get_ports {sns_data[109]}]\
           [get_ports {sns_data[10]}]\
           [get_ports {sns_data[110]}]\
           [get_ports {sns_data[111]}]\
           [get_ports {sns_data[112]}]\
           [get_ports {sns_data[113]}]\
           [get_ports {sns_data[114]}]\
           [get_ports {sns_data[115]}]\
           [get_ports {sns_data[116]}]\
           [get_ports {sns_data[117]}]\
           [get_ports {sns_data[118]}]\
           [get_ports {sns_data[119]}]\
           [get_ports {sns_data[11]}]\
           [get_ports {sns_data[120]}]\
           [get_ports {sns_data[121]}]\
           [get_ports {sns_data[122]}]\
           [get_ports {sns_data[123]}]\
           [get_ports {sns_data[124]}]\
           [get_ports {sns_data[125]}]\
           [get_ports {sns_data[126]}]\
           [get_ports {sns_data[127]}]\
           [get_ports {sns_data[128]}]\
           [get_ports {sns_data[129]}]\
           [get_ports {sns_data[12]}]\
           [get_ports {sns_data[130]}]\
           [get_ports {sns_data[131]}]\
           [get_ports {sns_data[132]}]\
           [get_ports {sns_data[133]}]\
           [get_ports {sns_data[134]}]\
           [get_ports {sns_data[135]}]\
           [get_ports {sns_data[136]}]\
           [get_ports {sns_data[137]}]\
           [get_ports {sns_data[138]}]\
           [get_ports {sns_data[139]}]\
           [get_ports {sns_data[13]}]\
           [get_ports {sns_data[140]}]\
           [get_ports {sns_data[141]}]\
           [get_ports {sns_data[142]}]\
           [get_ports {sns_data[143]}]\
           [get_ports {sns_data[144]}]\
           [get_ports {sns_data[145]}]\
           [get_ports {sns_data[146]}]\
           [get_ports {sns_data[147]}]\
           [get_ports {sns_data[148]}]\
           [get_ports {sns_data[149]}]\
           [get_ports {sns_data[14]}]\
           [get_ports {sns_data[150]}]\
           [get_ports {sns_data[151]}]\
           [get_ports {sns_data[152]}]\
           [get_ports {sns_data[153]}]\
           [get_ports {sns_data[154]}]\
           [get_ports {sns_data[155]}]\
           [get_ports {sns_data[156]}]\
           [get_ports {sns_data[157]}]\
           [get_ports {sns_data[158]}]\
           [get_ports {sns_data[159]}]\
           [get_ports {sns_data[15]}]\
           [get_ports {sns_data[160]}]\
           [get_ports {sns_data[161]}]\
           [get_ports {sns_data[162]}]\
           [get_ports {sns_data[163]}]\
           [get_ports {sns_data[164]}]\
           [get_ports {sns_data[165]}]\
           [get_ports {sns_data[166]}]\
           [get_ports {sns_data[167]}]\
           [get_ports {sns_data[168]}]\
           [get_ports {sns_data[169]}]\
           [get_ports {sns_data[16]}]\
           [get_ports {sns_data[170]}]\
           [get_ports {sns_data[171]}]\
           [get_ports {sns_data[172]}]\
           [get_ports {sns_data[173]}]\
           [get_ports {sns_data[174]}]\
           [get_ports {sns_data[175]}]\
           [get_ports {sns_data[176]}]\
           [get_ports {sns_data[177]}]\
           [get_ports {sns_data[178]}]\
           [get_ports {sns_data[179]}]\
           [get_ports {sns_data[17]}]\
           [get_ports {sns_data[180]}]\
           [get_ports {sns_data[181]}]\
           [get_ports {sns_data[182]}]\
           [get_ports {sns_data[183]}]\
           [get_ports {sns_data[184]}]\
           [get_ports {sns_data[185]}]\
           [get_ports {sns_data[186]}]\
           [get_ports {sns_data[187]}]\
           [get_ports {sns_data[188]}]\
           [get_ports {sns_data[189]}]\
           [get_ports {sns_data[18]}]\
           [get_ports {sns_data[190]}]\
           [get_ports {sns_data[191]}]\
           [get_ports {sns_data[192]}]\
           [get_ports {sns_data[193]}]\
           [get_ports {sns_data[194]}]\
           [get_ports {sns_data[195]}]\
           [get_ports {sns_data[196]}]\
           [get_ports {sns_data[197]}]\
           [get_ports {sns_data[198]}]\
           [get_ports {sns_data[199]}]\
           [get_ports {sns_data[19]}]\
           [get_ports {sns_data[1]}]\
           [get_ports {sns_data[200]}]\
           [get_ports {sns_data[201]}]\
           [get_ports {sns_data[202]}]\
           [get_ports {sns_data[203]}]\
           [get_ports {sns_data[204]}]\
           [get_ports {sns_data[205]}]\
           [get_ports {sns_data[206]}]\
           [get_ports {sns_data[207]}]\
           [get_ports {sns_data[208]}]\
           [get_ports {sns_data[209]}]\
           [get_ports {sns_data[20]}]\
           [get_ports {sns_data[210]}]\
           [get_ports {sns_data[211]}]\
           [get_ports {sns_data[212]}]\
           [get_ports {sns_data[213]}]\
           [get_ports {sns_data[214]}]\
           [get_ports {sns_data[215]}]\
           [get_ports {sns_data[216]}]\
           [get_ports {sns_data[217]}]\
           [get_ports {sns_data[218]}]\
           [get_ports {sns_data[219]}]\
           [get_ports {sns_data[21]}]\
           [get_ports {sns_data[220]}]\
           [get_ports {sns_data[221]}]\
           [get_ports {sns_data[222]}]\
           [get_ports {sns_data[223]}]\
           [get_ports {sns_data[224]}]\
           [get_ports {sns_data[225]}]\
           [get_ports {sns_data[226]}]\
           [get_ports {sns_data[227]}]\
           [get_ports {sns_data[228]}]\
           [get_ports {sns_data[229]}]\
           [get_ports {sns_data[22]}]\
           [get_ports {sns_data[230]}]\
           [get_ports {sns_data[231]}]\
           [get_ports {sns_data[232]}]\
           [get_ports {sns_data[233]}]\
           [get_ports {sns_data[234]}]\
           [get_ports {sns_data[235]}]\
           [get_ports {sns_data[236]}]\
           [get_ports {sns_data[237]}]\
           [get_ports {sns_data[238]}]\
           [get_ports {sns_data[239]}]\
           [get_ports {sns_data[23]}]\
           [get_ports {sns_data[240]}]\
           [get_ports {sns_data[241]}]\
           [get_ports {sns_data[242]}]\
           [get_ports {sns_data[243]}]\
           [get_ports {sns_data[244]}]\
           [get_ports {sns_data[245]}]\
           [get_ports {sns_data[246]}]\
           [get_ports {sns_data[247]}]\
           [get_ports {sns_data[248]}]\
           [get_ports {sns_data[249]}]\
           [get_ports {sns_data[24]}]\
           [get_ports {sns_data[250]}]\
           [get_ports {sns_data[251]}]\
           [get_ports {sns_data[252]}]\
           [get_ports {sns_data[253]}]\
           [get_ports {sns_data[254]}]\
           [get_ports {sns_data[255]}]\
           [get_ports {sns_data[256]}]\
           [get_ports {sns_data[257]}]\
           [get_ports {sns_data[258]}]\
           [get_ports {sns_data[259]}]\
           [get_ports {sns_data[25]}]\
           [get_ports {sns_data[260]}]\
           [get_ports {sns_data[261]}]\
           [get_ports {sns_data[262]}]\
           [get_ports {sns_data[263]}]\
           [get_ports {sns_data[264]}]\
           [get_ports {sns_data[265]}]\
           [get_ports {sns_data[266]}]\
           [get_ports {sns_data[267]}]\
           [get_ports {sns_data[268]}]\
           [get_ports {sns_data[269]}]\
           [get_ports {sns_data[26]}]\
           [get_ports {sns_data[270]}]\
           [get_ports {sns_data[271]}]\
           [get_ports {sns_data[272]}]\
           [get_ports {sns_data[273]}]\
           [get_ports {sns_data[274]}]\
           [get_ports {sns_data[275]}]\
           [get_ports {sns_data[276]}]\
           [get_ports {sns_data[277]}]\
           [get_ports {sns_data[278]}]\
           [get_ports {sns_data[279]}]\
           [get_ports {sns_data[27]}]\
           [get_ports {sns_data[280]}]\
           [get_ports {sns_data[281]}]\
           [get_ports {sns_data[282]}]\
           [get_ports {sns_data[283]}]\
           [get_ports {sns_data[284]}]\
           [get_ports {sns_data[285]}]\
           [get_ports {sns_data[286]}]\
           [get_ports {sns_data[287]}]\
           [get_ports {sns_data[288]}]\
           [get_ports {sns_data[289]}]\
           [get_ports {sns_data[28]}]\
           [get_ports {sns_data[290]}]\
           [get_ports {sns_data[291]}]\
           [get_ports {sns_data[292]}]\
           [get_ports {sns_data[293]}]\
           [get_ports {sns_data[294]}]\
           [get_ports {sns_data[295]}]\
           [get_ports {sns_data[296]}]\
           [get_ports {sns_data[297]}]\
           [get_ports {sns_data[298]}]\
           [get_ports {sns_data[299]}]\
           [get_ports {sns_data[29]}]\
           [get_ports {sns_data[2]}]\
           [get_ports {sns_data[300]}]\
           [get_ports {sns_data[301]}]\
           [get_ports {sns_data[302]}]\
           [get_ports {sns_data[303]}]\
           [get_ports {sns_data[304]}]\
           [get_ports {sns_data[305]}]\
           [get_ports {sns_data[306]}]\
           [get_ports {sns_data[307]}]\
           [get_ports {sns_data[308]}]\
           [get_ports {sns_data[309]}]\
           [get_ports {sns_data[30]}]\
           [get_ports {sns_data[310]}]\
           [get_ports {sns_data[311]}]\
           [get_ports {sns_data[312]}]\
           [get_ports {sns_data[313]}]\
           [get_ports {sns_data[314]}]\
           [get_ports {sns_data[315]}]\
           [get_ports {sns_data[316]}]\
           [get_ports {sns_data[317]}]\
           [get_ports {sns_data[318]}]\
           [get_ports {sns_data[319]}]\
           [get_ports {sns_data[31]}]\
           [get_ports {sns_data[320]}]\
           [get_ports {sns_data[321]}]\
           [get_ports {sns_data[322]}]\
           [get_ports {sns_data[323]}]\
           [get_ports {sns_data[324]}]\
           [get_ports {sns_data[325]}]\
           [get_ports {sns_data[326]}]\
           [get_ports {sns_data[327]}]\
           [get_ports {sns_data[328]}]\
           [get_ports {sns_data[329]}]\
           [get_ports {sns_data[32]}]\
           [get_ports {sns_data[330]}]\
           [get_ports {sns_data[331]}]\
           [get_ports {sns_data[332]}]\
           [get_ports {sns_data[333]}]\
           [get_ports {sns_data[334]}]\
           [get_ports {sns_data[335]}]\
           [get_ports {sns_data[336]}]\
           [get_ports {sns_data[337]}]\
           [get_ports {sns_data[338]}]\
           [get_ports {sns_data[339]}]\
           [get_ports {sns_data[33]}]\
           [get_ports {sns_data[340]}]\
           [get_ports {sns_data[341]}]\
           [get_ports {sns_data[342]}]\
           [get_ports {sns_data[343]}]\
           [get_ports {sns_data[344]}]\
           [get_ports {sns_data[345]}]\
           [get_ports {sns_data[346]}]\
           [get_ports {sns_data[347]}]\
           [get_ports {sns_data[348]}]\
           [get_ports {sns_data[349]}]\
           [get_ports {sns_data[34]}]\
           [get_ports {sns_data[350]}]\
           [get_ports {sns_data[351]}]\
           [get_ports {sns_data[352]}]\
           [get_ports {sns_data[353]}]\
           [get_ports {sns_data[354]}]\
           [get_ports {sns_data[355]}]\
           [get_ports {sns_data[356]}]\
           [get_ports {sns_data[357]}]\
           [get_ports {sns_data[358]}]\
           [get_ports {sns_data[359]}]\
           [get_ports {sns_data[35]}]\
           [get_ports {sns_data[360]}]\
           [get_ports {sns_data[361]}]\
           [get_ports {sns_data[362]}]\
           [get_ports {sns_data[363]}]\
           [get_ports {sns_data[364]}]\
           [get_ports {sns_data[365]}]\
           [get_ports {sns_data[366]}]\
           [get_ports {sns_data[367]}]\
           [get_ports {sns_data[368]}]\
           [get_ports {sns_data[369]}]\
           [get_ports {sns_data[36]}]\
           [get_ports {sns_data[370]}]\
           [get_ports {sns_data[371]}]\
           [get_ports {sns_data[372]}]\
           [get_ports {sns_data[373]}]\
           [get_ports {sns_data[374]}]\
           [get_ports {sns_data[375]}]\
           [get_ports {sns_data[376]}]\
           [get_ports {sns_data[377]}]\
           [get_ports {sns_data[378]}]\
           [get_ports {sns_data[379]}]\
           [get_ports {sns_data[37]}]\
           [get_ports {sns_data[380]}]\
           [get_ports {sns_data[381]}]\
           [get_ports {sns_data[382]}]\
           [get_ports {sns_data[383]}]\
           [get_ports {sns_data[384]}]\
           [get_ports {sns_data[385]}]\
           [get_ports {sns_data[386]}]\
           [get_ports {sns_data[387]}]\
           [get_ports {sns_data[388]}]\
           [get_ports {sns_data[389]}]\
           [get_ports {sns_data[38]}]\
           [get_ports {sns_data[390]}]\
           [get_ports {sns_data[391]}]\
           [get_ports {sns_data[392]}]\
           [get_ports {sns_data[393]}]\
           [get_ports {sns_data[394]}]\
           [get_ports {sns_data[395]}]\
           [get_ports {sns_data[396]}]\
           [get_ports {sns_data[397]}]\
           [get_ports {sns_data[398]}]\
           [get_ports {sns_data[399]}]\
           [get_ports {sns_data[39]}]\
           [get_ports {sns_data[3]}]\
           [get_ports {sns_data[400]}]\
           [get_ports {sns_data[401]}]\
           [get_ports {sns_data[402]}]\
           [get_ports {sns_data[403]}]\
           [get_ports {sns_data[404]}]\
           [get_ports {sns_data[405]}]\
           [get_ports {sns_data[406]}]\
           [get_ports {sns_data[407]}]\
           [get_ports {sns_data[408]}]\
           [get_ports {sns_data[409]}]\
           [get_ports {sns_data[40]}]\
           [get_ports {sns_data[410]}]\
           [get_ports {sns_data[411]}]\
           [get_ports {sns_data[412]}]\
           [get_ports {sns_data[413]}]\
           [get_ports {sns_data[414]}]\
           [get_ports {sns_data[415]}]\
           [get_ports {sns_data[416]}]\
           [get_ports {sns_data[417]}]\
           [get_ports {sns_data[418]}]\
           [get_ports {sns_data[419]}]\
           [get_ports {sns_data[41]}]\
           [get_ports {sns_data[420]}]\
           [get_ports {sns_data[421]}]\
           [get_ports {sns_data[422]}]\
           [get_ports {sns_data[423]}]\
           [get_ports {sns_data[424]}]\
           [get_ports {sns_data[425]}]\
           [get_ports {sns_data[426]}]\
           [get_ports {sns_data[427]}]\
           [get_ports {sns_data[428]}]\
           [get_ports {sns_data[429]}]\
           [get_ports {sns_data[42]}]\
           [get_ports {sns_data[430]}]\
           [get_ports {sns_data[431]}]\
           [get_ports {sns_data[432]}]\
           [get_ports {sns_data[433]}]\
           [get_ports {sns_data[434]}]\
           [get_ports {sns_data[435]}]\
           [get_ports {sns_data[436]}]\
           [get_ports {sns_data[437]}]\
           [get_ports {sns_data[438]}]\
           [get_ports {sns_data[439]}]\
           [get_ports {sns_data[43]}]\
           [get_ports {sns_data[440]}]\
           [get_ports {sns_data[441]}]\
           [get_ports {sns_data[442]}]\
           [get_ports {sns_data[443]}]\
           [get_ports {sns_data[444]}]\
           [get_ports {sns_data[445]}]\
           [get_ports {sns_data[446]}]\
           [get_ports {sns_data[447]}]\
           [get_ports {sns_data[448]}]\
           [get_ports {sns_data[449]}]\
           [get_ports {sns_data[44]}]\
           [get_ports {sns_data[450]}]\
           [get_ports {sns_data[451]}]\
           [get_ports {sns_data[452]}]\
           [get_ports {sns_data[453]}]\
           [get_ports {sns_data[454]}]\
           [get_ports {sns_data[455]}]\
           [get_ports {sns_data[456]}]\
           [get_ports {sns_data[457]}]\
           [get_ports {sns_data[458]}]\
           [get_ports {sns_data[459]}]\
           [get_ports {sns_data[45]}]\
           [get_ports {sns_data[460]}]\
           [get_ports {sns_data[461]}]\
           [get_ports {sns_data[462]}]\
           [get_ports {sns_data[463]}]\
           [get_ports {sns_data[464]}]\
           [get_ports {sns_data[465]}]\
           [get_ports {sns_data[466]}]\
           [get_ports {sns_data[467]}]\
           [get_ports {sns_data[468]}]\
           [get_ports {sns_data[469]}]\
           [get_ports {sns_data[46]}]\
           [get_ports {sns_data[470]}]\
           [get_ports {sns_data[471]}]\
           [get_ports {sns_data[472]}]\
           [get_ports {sns_data[473]}]\
           [get_ports {sns_data[474]}]\
           [get_ports {sns_data[475]}]\
           [get_ports {sns_data[476]}]\
           [get_ports {sns_data[477]}]\
           [get_ports {sns_data[478]}]\
           [get_ports {sns_data[479]}]\
           [get_ports {sns_data[47]}]\
           [get_ports {sns_data[480]}]\
           [get_ports {sns_data[481]}]\
           [get_ports {sns_data[482]}]\
           [get_ports {sns_data[483]}]\
           [get_ports {sns_data[484]}]\
           [get_ports {sns_data[485]}]\
           [get_ports {sns_data[486]}]\
           [get_ports {sns_data[487]}]\
           [get_ports {sns_data[488]}]\
           [get_ports {sns_data[489]}]\
           [get_ports {sns_data[48]}]\
           [get_ports {sns_data[490]}]\
           [get_ports {sns_data[491]}]\
           [get_ports {sns_data[492]}]\
           [get_ports {sns_data[493]}]\
           [get_ports {sns_data[494]}]\
           [get_ports {sns_data[495]}]\
           [get_ports {sns_data[496]}]\
           [get_ports {sns_data[497]}]\
           [get_ports {sns_data[498]}]\
           [get_ports {sns_data[499]}]\
           [get_ports {sns_data[49]}]\
           [get_ports {sns_data[4]}]\
           [get_ports {sns_data[500]}]\
           [get_ports {sns_data[501]}]\
           [get_ports {sns_data[502]}]\
           [get_ports {sns_data[503]}]\
           [get_ports {sns_data[504]}]\
           [get_ports {sns_data[505]}]\
           [get_ports {sns_data[506]}]\
           [get_ports {sns_data[507]}]\
           [get_ports {sns_data[508]}]\
           [get_ports {sns_data[509]}]\
           [get_ports {sns_data[50]}]\
           [get_ports {sns_data[510]}]\
           [get_ports {sns_data[511]}]\
           [get_ports {sns_data[512]}]\
           [get_ports {sns_data[513]}]\
           [get_ports {sns_data[514]}]\
           [get_ports {sns_data[515]}]\
           [get_ports {sns_data[516]}]\
           [get_ports {sns_data[517]}]\
           [get_ports {sns_data[518]}]\
           [get_ports {sns_data[519]}]\
           [get_ports {sns_data[51]}]\
           [get_ports {sns_data[520]}]\
           [get_ports {sns_data[521]}]\
           [get_ports {sns_data[522]}]\
           [get_ports {sns_data[523]}]\
           [get_ports {sns_data[524]}]\
           [get_ports {sns_data[525]}]\
           [get_ports {sns_data[526]}]\
           [get_ports {sns_data[527]}]\
           [get_ports {sns_data[528]}]\
           [get_ports {sns_data[529]}]\
           [get_ports {sns_data[52]}]\
           [get_ports {sns_data[530]}]\
           [get_ports {sns_data[531]}]\
           [get_ports {sns_data[532]}]\
           [get_ports {sns_data[533]}]\
           [get_ports {sns_data[534]}]\
           [get_ports {sns_data[535]}]\
           [get_ports {sns_data[536]}]\
           [get_ports {sns_data[537]}]\
           [get_ports {sns_data[538]}]\
           [get_ports {sns_data[539]}]\
           [get_ports {sns_data[53]}]\
           [get_ports {sns_data[540]}]\
           [get_ports {sns_data[541]}]\
           [get_ports {sns_data[542]}]\
           [get_ports {sns_data[543]}]\
           [get_ports {sns_data[544]}]\
           [get_ports {sns_data[545]}]\
           [get_ports {sns_data[546]}]\
           [get_ports {sns_data[547]}]\
           [get_ports {sns_data[548]}]\
           [get_ports {sns_data[549]}]\
           [get_ports {sns_data[54]}]\
           [get_ports {sns_data[550]}]\
           [get_ports {sns_data[551]}]\
           [get_ports {sns_data[552]}]\
           [get_ports {sns_data[553]}]\
           [get_ports {sns_data[554]}]\
           [get_ports {sns_data[555]}]\
           [get_ports {sns_data[556]}]\
           [get_ports {sns_data[557]}]\
           [get_ports {sns_data[558]}]\
           [get_ports {sns_data[559]}]\
           [get_ports {sns_data[55]}]\
           [get_ports {sns_data[560]}]\
           [get_ports {sns_data[561]}]\
           [get_ports {sns_data[562]}]\
           [get_ports {sns_data[563]}]\
           [get_ports {sns_data[564]}]\
           [get_ports {sns_data[565]}]\
           [get_ports {sns_data[566]}]\
           [get_ports {sns_data[567]}]\
           [get_ports {sns_data[568]}]\
           [get_ports {sns_data[569]}]\
           [get_ports {sns_data[56]}]\
           [get_ports {sns_data[570]}]\
           [get_ports {sns_data[571]}]\
           [get_ports {sns_data[572]}]\
           [get_ports {sns_data[573]}]\
           [get_ports {sns_data[574]}]\
           [get_ports {sns_data[575]}]\
           [get_ports {sns_data[576]}]\
           [get_ports {sns_data[577]}]\
           [get_ports {sns_data[578]}]\
           [get_ports {sns_data[579]}]\
           [get_ports {sns_data[57]}]\
           [get_ports {sns_data[580]}]\
           [get_ports {sns_data[581]}]\
           [get_ports {sns_data[582]}]\
           [get_ports {sns_data[583]}]\
           [get_ports {sns_data[584]}]\
           [get_ports {sns_data[585]}]\
           [get_ports {sns_data[586]}]\
           [get_ports {sns_data[587]}]\
           [get_ports {sns_data[588]}]\
           [get_ports {sns_data[589]}]\
           [get_ports {sns_data[58]}]\
           [get_ports {sns_data[590]}]\
           [get_ports {sns_data[591]}]\
           [get_ports {sns_data[592]}]\
           [get_ports {sns_data[593]}]\
           [get_ports {sns_data[594]}]\
           [get_ports {sns_data[595]}]\
           [get_ports {sns_data[596]}]\
           [get_ports {sns_data[597]}]\
           [get_ports {sns_data[598]}]\
           [get_ports {sns_data[599]}]\
           [get_ports {sns_data[59]}]\
           [get_ports {sns_data[5]}]\
           [get_ports {sns_data[600]}]\
           [get_ports {sns_data[601]}]\
           [get_ports {sns_data[602]}]\
           [get_ports {sns_data[603]}]\
           [get_ports {sns_data[604]}]\
           [get_ports {sns_data[605]}]\
           [get_ports {sns_data[606]}]\
           [get_ports {sns_data[607]}]\
           [get_ports {sns_data[608]}]\
           [get_ports {sns_data[609]}]\
           [get_ports {sns_data[60]}]\
           [get_ports {sns_data[610]}]\
           [get_ports {sns_data[611]}]\
           [get_ports {sns_data[612]}]\
           [get_ports {sns_data[613]}]\
           [get_ports {sns_data[614]}]\
           [get_ports {sns_data[615]}]\
           [get_ports {sns_data[616]}]\
           [get_ports {sns_data[617]}]\
           [get_ports {sns_data[618]}]\
           [get_ports {sns_data[619]}]\
           [get_ports {sns_data[61]}]\
           [get_ports {sns_data[620]}]\
           [get_ports {sns_data[621]}]\
           [get_ports {sns_data[622]}]\
           [get_ports {sns_data[623]}]\
           [get_ports {sns_data[624]}]\
           [get_ports {sns_data[625]}]\
           [get_ports {sns_data[626]}]\
           [get_ports {sns_data[627]}]\
           [get_ports {sns_data[628]}]\
           [get_ports {sns_data[629]}]\
           [get_ports {sns_data[62]}]\
           [get_ports {sns_data[630]}]\
           [get_ports {sns_data[631]}]\
           [get_ports {sns_data[632]}]\
           [get_ports {sns_data[633]}]\
           [get_ports {sns_data[634]}]\
           [get_ports {sns_data[635]}]\
           [get_ports {sns_data[636]}]\
           [get_ports {sns_data[637]}]\
           [get_ports {sns_data[638]}]\
           [get_ports {sns_data[639]}]\
           [get_ports {sns_data[63]}]\
           [get_ports {sns_data[640]}]\
           [get_ports {sns_data[641]}]\
           [get_ports {sns_data[642]}]\
           [get_ports {sns_data[643]}]\
           [get_ports {sns_data[644]}]\
           [get_ports {sns_data[645]}]\
           [get_ports {sns_data[646]}]\
           [get_ports {sns_data[647]}]\
           [get_ports {sns_data[648]}]\
           [get_ports {sns_data[649]}]\
           [get_ports {sns_data[64]}]\
           [get_ports {sns_data[650]}]\
           [get_ports {sns_data[651]}]\
           [get_ports {sns_data[652]}]\
           [get_ports {sns_data[653]}]\
           [get_ports {sns_data[654]}]\
           [get_ports {sns_data[655]}]\
           [get_ports {sns_data[656]}]\
           [get_ports {sns_data[657]}]\
           [get_ports {sns_data[658]}]\
           [get_ports {sns_data[659]}]\
           [get_ports {sns_data[65]}]\
           [get_ports {sns_data[660]}]\
           [get_ports {sns_data[661]}]\
           [get_ports {sns_data[662]}]\
           [get_ports {sns_data[663]}]\
           [get_ports {sns_data[664]}]\
           [get_ports {sns_data[665]}]\
           [get_ports {sns_data[666]}]\
           [get_ports {sns_data[667]}]\
           [get_ports {sns_data[668]}]\
           [get_ports {sns_data[669]}]\
           [get_ports {sns_data[66]}]\
           [get_ports {sns_data[670]}]\
           [get_ports {sns_data[671]}]\
           [get_ports {sns_data[672]}]\
           [get_ports {sns_data[673]}]\
           [get_ports {sns_data[674]}]\
           [get_ports {sns_data[675]}]\
           [get_ports {sns_data[676]}]\
           [get_ports {sns_data[677]}]\
           [get_ports {sns_data[678]}]\
           [get_ports {sns_data[679]}]\
           [get_ports {sns_data[67]}]\
           [get_ports {sns_data[680]}]\
           [get_ports {sns_data[681]}]\
           [get_ports {sns_data[682]}]\
           [get_ports {sns_data[683]}]\
           [get_ports {sns_data[684]}]\
           [get_ports {sns_data[685]}]\
           [get_ports {sns_data[686]}]\
           [get_ports {sns_data[687]}]\
           [get_ports {sns_data[688]}]\
           [get_ports {sns_data[689]}]\
           [get_ports {sns_data[68]}]\
           [get_ports {sns_data[690]}]\
           [get_ports {sns_data[691]}]\
           [get_ports {sns_data[692]}]\
           [get_ports {sns_data[693]}]\
           [get_ports {sns_data[694]}]\
           [get_ports {sns_data[695]}]\
           [get_ports {sns_data[696]}]\
           [get_ports {sns_data[697]}]\
           [get_ports {sns_data[698]}]\
           [get_ports {sns_data[699]}]\
           [get_ports {sns_data[69]}]\
           [get_ports {sns_data[6]}]\
           [get_ports {sns_data[700]}]\
           [get_ports {sns_data[701]}]\
           [get_ports {sns_data[702]}]\
           [get_ports {sns_data[703]}]\
           [get_ports {sns_data[704]}]\
           [get_ports {sns_data[705]}]\
           [get_ports {sns_data[706]}]\
           [get_ports {sns_data[707]}]\
           [get_ports {sns_data[708]}]\
           [get_ports {sns_data[709]}]\
           [get_ports {sns_data[70]}]\
           [get_ports {sns_data[710]}]\
           [get_ports {sns_data[711]}]\
           [get_ports {sns_data[712]}]\
           [get_ports {sns_data[713]}]\
           [get_ports {sns_data[714]}]\
           [get_ports {sns_data[715]}]\
           [get_ports {sns_data[716]}]\
           [get_ports {sns_data[717]}]\
           [get_ports {sns_data[718]}]\
           [get_ports {sns_data[719]}]\
           [get_ports {sns_data[71]}]\
           [get_ports {sns_data[720]}]\
           [get_ports {sns_data[721]}]\
           [get_ports {sns_data[722]}]\
           [get_ports {sns_data[723]}]\
           [get_ports {sns_data[724]}]\
           [get_ports {sns_data[725]}]\
           [get_ports {sns_data[726]}]\
           [get_ports {sns_data[727]}]\
           [get_ports {sns_data[728]}]\
           [get_ports {sns_data[729]}]\
           [get_ports {sns_data[72]}]\
           [get_ports {sns_data[730]}]\
           [get_ports {sns_data[731]}]\
           [get_ports {sns_data[732]}]\
           [get_ports {sns_data[733]}]\
           [get_ports {sns_data[734]}]\
           [get_ports {sns_data[735]}]\
           [get_ports {sns_data[736]}]\
           [get_ports {sns_data[737]}]\
           [get_ports {sns_data[738]}]\
           [get_ports {sns_data[739]}]\
           [get_ports {sns_data[73]}]\
           [get_ports {sns_data[740]}]\
           [get_ports {sns_data[741]}]\
           [get_ports {sns_data[742]}]\
           [get_ports {sns_data[743]}]\
           [get_ports {sns_data[744]}]\
           [get_ports {sns_data[745]}]\
           [get_ports {sns_data[746]}]\
           [get_ports {sns_data[747]}]\
           [get_ports {sns_data[748]}]\
           [get_ports {sns_data[749]}]\
           [get_ports {sns_data[74]}]\
           [get_ports {sns_data[750]}]\
           [get_ports {sns_data[751]}]\
           [get_ports {sns_data[752]}]\
           [get_ports {sns_data[753]}]\
           [get_ports {sns_data[754]}]\
           [get_ports {sns_data[755]}]\
           [get_ports {sns_data[756]}]\
           [get_ports {sns_data[757]}]\
           [get_ports {sns_data[758]}]\
           [get_ports {sns_data[759]}]\
           [get_ports {sns_data[75]}]\
           [get_ports {sns_data[760]}]\
           [get_ports {sns_data[761]}]\
           [get_ports {sns_data[762]}]\
           [get_ports {sns_data[763]}]\
           [get_ports {sns_data[764]}]\
           [get_ports {sns_data[765]}]\
           [get_ports {sns_data[766]}]\
           [get_ports {sns_data[767]}]\
           [get_ports {sns_data[76]}]\
           [get_ports {sns_data[77]}]\
           [get_ports {sns_data[78]}]\
           [get_ports {sns_data[79]}]\
           [get_ports {sns_data[7]}]\
           [get_ports {sns_data[80]}]\
           [get_ports {sns_data[81]}]\
           [get_ports {sns_data[82]}]\
           [get_ports {sns_data[83]}]\
           [get_ports {sns_data[84]}]\
           [get_ports {sns_data[85]}]\
           [get_ports {sns_data[86]}]\
           [get_ports {sns_data[87]}]\
           [get_ports {sns_data[88]}]\
           [get_ports {sns_data[89]}]\
           [get_ports {sns_data[8]}]\
           [get_ports {sns_data[90]}]\
           [get_ports {sns_data[91]}]\
           [get_ports {sns_data[92]}]\
           [get_ports {sns_data[93]}]\
           [get_ports {sns_data[94]}]\
           [get_ports {sns_data[95]}]\
           [get_ports {sns_data[96]}]\
           [get_ports {sns_data[97]}]\
           [get_ports {sns_data[98]}]\
           [get_ports {sns_data[99]}]\
           [get_ports {sns_data[9]}]\
           [get_ports {sns_strobe}]] 8.5100
set_max_delay -ignore_clock_latency\
    -to [list [get_ports {act_out[0]}]\
           [get_ports {act_out[100]}]\
           [get_ports {act_out[101]}]\
           [get_ports {act_out[102]}]\
           [get_ports {act_out[103]}]\
           [get_ports {act_out[104]}]\
           [get_ports {act_out[105]}]\
           [get_ports {act_out[106]}]\
           [get_ports {act_out[107]}]\
           [get_ports {act_out[108]}]\
           [get_ports {act_out[109]}]\
           [get_ports {act_out[10]}]\
           [get_ports {act_out[110]}]\
           [get_ports {act_out[111]}]\
           [get_ports {act_out[112]}]\
           [get_ports {act_out[113]}]\
           [get_ports {act_out[114]}]\
           [get_ports {act_out[115]}]\
           [get_ports {act_out[116]}]\
           [get_ports {act_out[117]}]\
           [get_ports {act_out[118]}]\
           [get_ports {act_out[119]}]\
           [get_ports {act_out[11]}]\
           [get_ports {act_out[120]}]\
           [get_ports {act_out[121]}]\
           [get_ports {act_out[122]}]\
           [get_ports {act_out[123]}]\
           [get_ports {act_out[124]}]\
           [get_ports {act_out[125]}]\
           [get_ports {act_out[126]}]\
           [get_ports {act_out[127]}]\
           [get_ports {act_out[128]}]\
           [get_ports {act_out[129]}]\
           [get_ports {act_out[12]}]\
           [get_ports {act_out[130]}]\
           [get_ports {act_out[131]}]\
           [get_ports {act_out[132]}]\
           [get_ports {act_out[133]}]\
           [get_ports {act_out[134]}]\
           [get_ports {act_out[135]}]\
           [get_ports {act_out[136]}]\
           [get_ports {act_out[137]}]\
           [get_ports {act_out[138]}]\
           [get_ports {act_out[139]}]\
           [get_ports {act_out[13]}]\
           [get_ports {act_out[140]}]\
           [get_ports {act_out[141]}]\
           [get_ports {act_out[142]}]\
           [get_ports {act_out[143]}]\
           [get_ports {act_out[144]}]\
           [get_ports {act_out[145]}]\
           [get_ports {act_out[146]}]\
           [get_ports {act_out[147]}]\
           [get_ports {act_out[148]}]\
           [get_ports {act_out[149]}]\
           [get_ports {act_out[14]}]\
           [get_ports {act_out[150]}]\
           [get_ports {act_out[151]}]\
           [get_ports {act_out[152]}]\
           [get_ports {act_out[153]}]\
           [get_ports {act_out[154]}]\
           [get_ports {act_out[155]}]\
           [get_ports {act_out[156]}]\
           [get_ports {act_out[157]}]\
           [get_ports {act_out[158]}]\
           [get_ports {act_out[159]}]\
           [get_ports {act_out[15]}]\
           [get_ports {act_out[160]}]\
           [get_ports {act_out[161]}]\
           [get_ports {act_out[162]}]\
           [get_ports {act_out[163]}]\
           [get_ports {act_out[164]}]\
           [get_ports {act_out[165]}]\
           [get_ports {act_out[166]}]\
           [get_ports {act_out[167]}]\
           [get_ports {act_out[168]}]\
           [get_ports {act_out[169]}]\
           [get_ports {act_out[16]}]\
           [get_ports {act_out[170]}]\
           [get_ports {act_out[171]}]\
           [get_ports {act_out[172]}]\
           [get_ports {act_out[173]}]\
           [get_ports {act_out[174]}]\
           [get_ports {act_out[175]}]\
           [get_ports {act_out[176]}]\
           [get_ports {act_out[177]}]\
           [get_ports {act_out[178]}]\
           [get_ports {act_out[179]}]\
           [get_ports {act_out[17]}]\
           [get_ports {act_out[180]}]\
           [get_ports {act_out[181]}]\
           [get_ports {act_out[182]}]\
           [get_ports {act_out[183]}]\
           [get_ports {act_out[184]}]\
           [get_ports {act_out[185]}]\
           [get_ports {act_out[186]}]\
           [get_ports {act_out[187]}]\
           [get_ports {act_out[188]}]\
           [get_ports {act_out[189]}]\
           [get_ports {act_out[18]}]\
           [get_ports {act_out[190]}]\
           [get_ports {act_out[191]}]\
           [get_ports {act_out[19]}]\
           [get_ports {act_out[1]}]\
           [get_ports {act_out[20]}]\
           [get_ports {act_out[21]}]\
           [get_ports {act_out[22]}]\
           [get_ports {act_out[23]}]\
           [get_ports {act_out[24]}]\
           [get_ports {act_out[25]}]\
           [get_ports {act_out[26]}]\
           [get_ports {act_out[27]}]\
           [get_ports {act_out[28]}]\
           [get_ports {act_out[29]}]\
           [get_ports {act_out[2]}]\
           [get_ports {act_out[30]}]\
           [get_ports {act_out[31]}]\
           [get_ports {act_out[32]}]\
           [get_ports {act_out[33]}]\
           [get_ports {act_out[34]}]\
           [get_ports {act_out[35]}]\
           [get_ports {act_out[36]}]\
           [get_ports {act_out[37]}]\
           [get_ports {act_out[38]}]\
           [get_ports {act_out[39]}]\
           [get_ports {act_out[3]}]\
           [get_ports {act_out[40]}]\
           [get_ports {act_out[41]}]\
           [get_ports {act_out[42]}]\
           [get_ports {act_out[43]}]\
           [get_ports {act_out[44]}]\
           [get_ports {act_out[45]}]\
           [get_ports {act_out[46]}]\
           [get_ports {act_out[47]}]\
           [get_ports {act_out[48]}]\
           [get_ports {act_out[49]}]\
           [get_ports {act_out[4]}]\
           [get_ports {act_out[50]}]\
           [get_ports {act_out[51]}]\
           [get_ports {act_out[52]}]\
           [get_ports {act_out[53]}]\
           [get_ports {act_out[54]}]\
           [get_ports {act_out[55]}]\
           [get_ports {act_out[56]}]\
           [get_ports {act_out[57]}]\
           [get_ports {act_out[58]}]\
           [get_ports {act_out[59]}]\
           [get_ports {act_out[5]}]\
           [get_ports {act_out[60]}]\
           [get_ports {act_out[61]}]\
           [get_ports {act_out[62]}]\
           [get_ports {act_out[63]}]\
           [get_ports {act_out[64]}]\
           [get_ports {act_out[65]}]\
           [get_ports {act_out[66]}]\
           [get_ports {act_out[67]}]\
           [get_ports {act_out[68]}]\
           [get_ports {act_out[69]}]\
           [get_ports {act_out[6]}]\
           [get_ports {act_out[70]}]\
           [get_ports {act_out[71]}]\
           [get_ports {act_out[72]}]\
           [get_ports {act_out[73]}]\
           [get_ports {act_out[74]}]\
           [get_ports {act_out[75]}]\
           [get_ports {act_out[76]}]\
           [get_ports {act_out[77]}]\
           [get_ports {act_out[78]}]\
           [get_ports {act_out[79]}]\
           [get_ports {act_out[7]}]\
           [get_ports {act_out[80]}]\
           [get_ports {act_out[81]}]\
           [get_ports {act_out[82]}]\
           [get_ports {act_out[83]}]\
           [get_ports {act_out[84]}]\
           [get_ports {act_out[85]}]\
           [get_ports {act_out[86]}]\
           [get_ports {act_out[87]}]\
           [get_ports {act_out[88]}]\
           [get_ports {act_out[89]}]\
           [get_ports {act_out[8]}]\
           [get_ports {act_out[90]}]\
           [get_ports {act_out[91]}]\
           [get_ports {act_out[92]}]\
           [get_ports {act_out[93]}]\
           [get_ports {act_out[94]}]\
           [get_ports {act_out[95]}]\
           [get_ports {act_out[96]}]\
           [get_ports {act_out[97]}]\
           [get_ports {act_out[98]}]\
           [get_ports {act_out[99]}]\
           [get_ports {act_out[9]}]\
           [get_ports {bist_dout[0]}]\
           [get_ports {bist_dout[10]}]\
           [get_ports {bist_dout[11]}]\
           [get_ports {bist_dout[12]}]\
           [get_ports {bist_dout[13]}]\
           [get_ports {bist_dout[14]}]\
           [get_ports {bist_dout[15]}]\
           [get_ports {bist_dout[16]}]\
           [get_ports {bist_dout[17]}]\
           [get_ports {bist_dout[18]}]\
           [get_ports {bist_dout[19]}]\
           [get_ports {bist_dout[1]}]\
           [get_ports {bist_dout[20]}]\
           [get_ports {bist_dout[21]}]\
           [get_ports {bist_dout[22]}]\
           [get_ports {bist_dout[23]}]\
           [get_ports {bist_dout[24]}]\
           [get_ports {bist_dout[25]}]\
           [get_ports {bist_dout[26]}]\
           [get_ports {bist_dout[27]}]\
           [get_ports {bist_dout[28]}]\
           [get_ports {bist_dout[29]}]\
           [get_ports {bist_dout[2]}]\
           [get_ports {bist_dout[30]}]\
           [get_ports {bist_dout[31]}]\
           [get_ports {bist_dout[32]}]\
           [get_ports {bist_dout[33]}]\
           [get_ports {bist_dout[34]}]\
           [get_ports {bist_dout[35]}]\
           [get_ports {bist_dout[36]}]\
           [get_ports {bist_dout[37]}]\
           [get_ports {bist_dout[38]}]\
           [get_ports {bist_dout[39]}]\
           [get_ports {bist_dout[3]}]\
           [get_ports {bist_dout[40]}]\
           [get_ports {bist_dout[41]}]\
           [get_ports {bist_dout[42]}]\
           [get_ports {bist_dout[43]}]\
           [get_ports {bist_dout[44]}]\
           [get_ports {bist_dout[45]}]\
           [get_ports {bist_dout[46]}]\
           [get_ports {bist_dout[47]}]\
           [get_ports {bist_dout[48]}]\
           [get_ports {bist_dout[49]}]\
           [get_ports {bist_dout[4]}]\
           [get_ports {bist_dout[50]}]\
           [get_ports {bist_dout[51]}]\
           [get_ports {bist_dout[52]}]\
           [get_ports {bist_dout[53]}]\
           [get_ports {bist_dout[54]}]\
           [get_ports {bist_dout[55]}]\
           [get_ports {bist_dout[56]}]\
           [get_ports {bist_dout[57]}]\
           [get_ports {bist_dout[58]}]\
           [get_ports {bist_dout[59]}]\
           [get_ports {bist_dout[5]}]\
           [get_ports {bist_dout[60]}]\
           [get_ports {bist_dout[61]}]\
           [get_ports {bist_dout[62]}]\
           [get_ports {bist_dout[63]}]\
           [get_ports {bist_dout[6]}]\
           [get_ports {bist_dout[7]}]\
           [get_ports {bist_dout[8]}]\
           [get_ports {bist_dout[9]}]\
           [get_ports {bist_ready}]\
           [get_ports {fus_handover[0]}]\
           [get_ports {fus_handover[10]}]\
           [get_ports {fus_handover[11]}]\
           [get_ports {fus_handover[12]}]\
           [get_ports {fus_handover[13]}]\
           [get_ports {fus_handover[14]}]\
           [get_ports {fus_handover[15]}]\
           [get_ports {fus_handover[1]}]\
           [get_ports {fus_handover[2]}]\
           [get_ports {fus_handover[3]}]\
           [get_ports {fus_handover[4]}]\
           [get_ports {fus_handover[5]}]\
           [get_ports {fus_handover[6]}]\
           [get_ports {fus_handover[7]}]\
           [get_ports {fus_handover[8]}]\
           [get_ports {fus_handover[9]}]\
           [get_ports {fus_pos[0]}]\
           [get_ports {fus_pos[100]}]\
           [get_ports {fus_pos[101]}]\
           [get_ports {fus_pos[102]}]\
           [get_ports {fus_pos[103]}]\
           [get_ports {fus_pos[104]}]\
           [get_ports {fus_pos[105]}]\
           [get_ports {fus_pos[106]}]\
           [get_ports {fus_pos[107]}]\
           [get_ports {fus_pos[108]}]\
           [get_ports {fus_pos[109]}]\
           [get_ports {fus_pos[10]}]\
           [get_ports {fus_pos[110]}]\
           [get_ports {fus_pos[111]}]\
           [get_ports {fus_pos[112]}]\
           [get_ports {fus_pos[113]}]\
           [get_ports {fus_pos[114]}]\
           [get_ports {fus_pos[115]}]\
           [get_ports {fus_pos[116]}]\
           [get_ports {fus_pos[117]}]\
           [get_ports {fus_pos[118]}]\
           [get_ports {fus_pos[119]}]\
           [get_ports {fus_pos[11]}]\
           [get_ports {fus_pos[120]}]\
           [get_ports {fus_pos[121]}]\
           [get_ports {fus_pos[122]}]\
           [get_ports {fus_pos[123]}]\
           [get_ports {fus_pos[124]}]\
           [get_ports {fus_pos[125]}]\
           [get_ports {fus_pos[126]}]\
           [get_ports {fus_pos[127]}]\
           [get_ports {fus_pos[128]}]\
           [get_ports {fus_pos[129]}]\
           [get_ports {fus_pos[12]}]\
           [get_ports {fus_pos[130]}]\
           [get_ports {fus_pos[131]}]\
           [get_ports {fus_pos[132]}]\
           [get_ports {fus_pos[133]}]\
           [get_ports {fus_pos[134]}]\
           [get_ports {fus_pos[135]}]\
           [get_ports {fus_pos[136]}]\
           [get_ports {fus_pos[137]}]\
           [get_ports {fus_pos[138]}]\
           [get_ports {fus_pos[139]}]\
           [get_ports {fus_pos[13]}]\
           [get_ports {fus_pos[140]}]\
           [get_ports {fus_pos[141]}]\
           [get_ports {fus_pos[142]}]\
           [get_ports {fus_pos[143]}]\
           [get_ports {fus_pos[144]}]\
           [get_ports {fus_pos[145]}]\
           [get_ports {fus_pos[146]}]\
           [get_ports {fus_pos[147]}]\
           [get_ports {fus_pos[148]}]\
           [get_ports {fus_pos[149]}]\
           [get_ports {fus_pos[14]}]\
           [get_ports {fus_pos[150]}]\
           [get_ports {fus_pos[151]}]\
           [get_ports {fus_pos[152]}]\
           [get_ports {fus_pos[153]}]\
           [get_ports {fus_pos[154]}]\
           [get_ports {fus_pos[155]}]\
           [get_ports {fus_pos[156]}]\
           [get_ports {fus_pos[157]}]\
           [get_ports {fus_pos[158]}]\
           [get_ports {fus_pos[159]}]\
           [get_ports {fus_pos[15]}]\
           [get_ports {fus_pos[16]}]\
           [get_ports {fus_pos[17]}]\
           [get_ports {fus_pos[18]}]\
           [get_ports {fus_pos[19]}]\
           [get_ports {fus_pos[1]}]\
           [get_ports {fus_pos[20]}]\
           [get_ports {fus_pos[21]}]\
           [get_ports {fus_pos[22]}]\
           [get_ports {fus_pos[23]}]\
           [get_ports {fus_pos[24]}]\
           [get_ports {fus_pos[25]}]\
           [get_ports {fus_pos[26]}]\
           [get_ports {fus_pos[27]}]\
           [get_ports {fus_pos[28]}]\
           [get_ports {fus_pos[29]}]\
           [get_ports {fus_pos[2]}]\
           [get_ports {fus_pos[30]}]\
           [get_ports {fus_pos[31]}]\
           [get_ports {fus_pos[32]}]\
           [get_ports {fus_pos[33]}]\
           [get_ports {fus_pos[34]}]\
           [get_ports {fus_pos[35]}]\
           [get_ports {fus_pos[36]}]\
           [get_ports {fus_pos[37]}]\
           [get_ports {fus_pos[38]}]\
           [get_ports {fus_pos[39]}]\
           [get_ports {fus_pos[3]}]\
           [get_ports {fus_pos[40]}]\
           [get_ports {fus_pos[41]}]\
           [get_ports {fus_pos[42]}]\
           [get_ports {fus_pos[43]}]\
           [get_ports {fus_pos[44]}]\
           [get_ports {fus_pos[45]}]\
           [get_ports {fus_pos[46]}]\
           [get_ports {fus_pos[47]}]\
           [get_ports {fus_pos[48]}]\
           [get_ports {fus_pos[49]}]\
           [get_ports {fus_pos[4]}]\
           [get_ports {fus_pos[50]}]\
           [get_ports {fus_pos[51]}]\
           [get_ports {fus_pos[52]}]\
           [get_ports {fus_pos[53]}]\
           [get_ports {fus_pos[54]}]\
           [get_ports {fus_pos[55]}]\
           [get_ports {fus_pos[56]}]\
           [get_ports {fus_pos[57]}]\
           [get_ports {fus_pos[58]}]\
           [get_ports {fus_pos[59]}]\
           [get_ports {fus_pos[5]}]\
           [get_ports {fus_pos[60]}]\
           [get_ports {fus_pos[61]}]\
           [get_ports {fus_pos[62]}]\
           [get_ports {fus_pos[63]}]\
           [get_ports {fus_pos[64]}]\
           [get_ports {fus_pos[65]}]\
           [get_ports {fus_pos[66]}]\
           [get_ports {fus_pos[67]}]\
           [get_ports {fus_pos[68]}]\
           [get_ports {fus_pos[69]}]\
           [get_ports {fus_pos[6]}]\
           [get_ports {fus_pos[70]}]\
           [get_ports {fus_pos[71]}]\
           [get_ports {fus_pos[72]}]\
           [get_ports {fus_pos[73]}]\
           [get_ports {fus_pos[74]}]\
           [get_ports {fus_pos[75]}]\
           [get_ports {fus_pos[76]}]\
           [get_ports {fus_pos[77]}]\
           [get_ports {fus_pos[78]}]\
           [get_ports {fus_pos[79]}]\
           [get_ports {fus_pos[7]}]\
           [get_ports {fus_pos[80]}]\
           [get_ports {fus_pos[81]}]\
           [get_ports {fus_pos[82]}]\
           [get_ports {fus_pos[83]}]\
           [get_ports {fus_pos[84]}]\
           [get_ports {fus_pos[85]}]\
           [get_ports {fus_pos[86]}]\
           [get_ports {fus_pos[87]}]\
           [get_ports {fus_pos[88]}]\
           [get_ports {fus_pos[89]}]\
           [get_ports {fus_pos[8]}]\
           [get_ports {fus_pos[90]}]\
           [get_ports {fus_pos[91]}]\
           [get_ports {fus_pos[92]}]\
           [get_ports {fus_pos[93]}]\
           [get_ports {fus_pos[94]}]\
           [get_ports {fus_pos[95]}]\
           [get_ports {fus_pos[96]}]\
           [get_ports {fus_pos[97]}]\
           [get_ports {fus_pos[98]}]\
           [get_ports {fus_pos[99]}]\
           [get_ports {fus_pos[9]}]\
           [get_ports {fus_slot[0]}]\
           [get_ports {fus_slot[10]}]\
           [get_ports {fus_slot[11]}]\
           [get_ports {fus_slot[12]}]\
           [get_ports {fus_slot[13]}]\
           [get_ports {fus_slot[14]}]\
           [get_ports {fus_slot[15]}]\
           [get_ports {fus_slot[1]}]\
           [get_ports {fus_slot[2]}]\
           [get_ports {fus_slot[3]}]\
           [get_ports {fus_slot[4]}]\
           [get_ports {fus_slot[5]}]\
           [get_ports {fus_slot[6]}]\
           [get_ports {fus_slot[7]}]\
           [get_ports {fus_slot[8]}]\
           [get_ports {fus_slot[9]}]\
           [get_ports {fus_valid[0]}]\
           [get_ports {fus_valid[1]}]\
           [get_ports {fus_valid[2]}]\
           [get_ports {fus_valid[3]}]\
           [get_ports {ring_out_data[0]}]\
           [get_ports {ring_out_data[10]}]\
           [get_ports {ring_out_data[11]}]\
           [get_ports {ring_out_data[12]}]\
           [get_ports {ring_out_data[13]}]\
           [get_ports {ring_out_data[14]}]\
           [get_ports {ring_out_data[15]}]\
           [get_ports {ring_out_data[16]}]\
           [get_ports {ring_out_data[17]}]\
           [get_ports {ring_out_data[18]}]\
           [get_ports {ring_out_data[19]}]\
           [get_ports {ring_out_data[1]}]\
           [get_ports {ring_out_data[20]}]\
           [get_ports {ring_out_data[21]}]\
           [get_ports {ring_out_data[22]}]\
           [get_ports {ring_out_data[23]}]\
           [get_ports {ring_out_data[24]}]\
           [get_ports {ring_out_data[25]}]\
           [get_ports {ring_out_data[26]}]\
           [get_ports {ring_out_data[27]}]\
           [get_ports {ring_out_data[28]}]\
           [get_ports {ring_out_data[29]}]\
           [get_ports {ring_out_data[2]}]\
           [get_ports {ring_out_data[30]}]\
           [get_ports {ring_out_data[31]}]\
           [get_ports {ring_out_data[32]}]\
           [get_ports {ring_out_data[33]}]\
           [get_ports {ring_out_data[34]}]\
           [get_ports {ring_out_data[35]}]\
           [get_ports {ring_out_data[36]}]\
           [get_ports {ring_out_data[37]}]\
           [get_ports {ring_out_data[38]}]\
           [get_ports {ring_out_data[39]}]\
           [get_ports {ring_out_data[3]}]\
           [get_ports {ring_out_data[40]}]\
           [get_ports {ring_out_data[41]}]\
           [get_ports {ring_out_data[42]}]\
           [get_ports {ring_out_data[43]}]\
           [get_ports {ring_out_data[44]}]\
           [get_ports {ring_out_data[45]}]\
           [get_ports {ring_out_data[46]}]\
           [get_ports {ring_out_data[47]}]\
           [get_ports {ring_out_data[4]}]\
           [get_ports {ring_out_data[5]}]\
           [get_ports {ring_out_data[6]}]\
           [get_ports {ring_out_data[7]}]\
           [get_ports {ring_out_data[8]}]\
           [get_ports {ring_out_data[9]}]\
           [get_ports {ring_out_valid}]] 8.5100
set_false_path -hold\
    -from [list [get_ports {core_rst_n}]\
           [get_ports {ring_rst_n}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 0.0100 [get_ports {bist_ready}]
set_load -pin_load 0.0100 [get_ports {ring_out_valid}]
set_load -pin_load 0.0100 [get_ports {act_out[191]}]
set_load -pin_load 0.0100 [get_ports {act_out[190]}]
set_load -pin_load 0.0100 [get_ports {act_out[189]}]
set_load -pin_load 0.0100 [get_ports {act_out[188]}]
set_load -pin_load 0.0100 [get_ports {act_out[187]}]
set_load -pin_load 0.0100 [get_ports {act_out[186]}]
set_load -pin_load 0.0100 [get_ports {act_out[185]}]
set_load -pin_load 0.0100 [get_ports {act_out[184]}]
set_load -pin_load 0.0100 [get_ports {act_out[183]}]
set_load -pin_load 0.0100 [get_ports {act_out[182]}]
set_load -pin_load 0.0100 [get_ports {act_out[181]}]
set_load -pin_load 0.0100 [get_ports {act_out[180]}]
set_load -pin_load 0.0100 [get_ports {act_out[179]}]
set_load -pin_load 0.0100 [get_ports {act_out[178]}]
set_load -pin_load 0.0100 [get_ports {act_out[177]}]
set_load -pin_load 0.0100 [get_ports {act_out[176]}]
set_load -pin_load 0.0100 [get_ports {act_out[175]}]
set_load -pin_load 0.0100 [get_ports {act_out[174]}]
set_load -pin_load 0.0100 [get_ports {act_out[173]}]
set_load -pin_load 0.0100 [get_ports {act_out[172]}]
set_load -pin_load 0.0100 [get_ports {act_out[171]}]
set_load -pin_load 0.0100 [get_ports {act_out[170]}]
set_load -pin_load 0.0100 [get_ports {act_out[169]}]
set_load -pin_load 0.0100 [get_ports {act_out[168]}]
set_load -pin_load 0.0100 [get_ports {act_out[167]}]
set_load -pin_load 0.0100 [get_ports {act_out[166]}]
set_load -pin_load 0.0100 [get_ports {act_out[165]}]
set_load -pin_load 0.0100 [get_ports {act_out[164]}]
set_load -pin_load 0.0100 [get_ports {act_out[163]}]
set_load -pin_load 0.0100 [get_ports {act_out[162]}]
set_load -pin_load 0.0100 [get_ports {act_out[161]}]
set_load -pin_load 0.0100 [get_ports {act_out[160]}]
set_load -pin_load 0.0100 [get_ports {act_out[159]}]
set_load -pin_load 0.0100 [get_ports {act_out[158]}]
set_load -pin_load 0.0100 [get_ports {act_out[157]}]
set_load -pin_load 0.0100 [get_ports {act_out[156]}]
set_load -pin_load 0.0100 [get_ports {act_out[155]}]
set_load -pin_load 0.0100 [get_ports {act_out[154]}]
set_load -pin_load 0.0100 [get_ports {act_out[153]}]
set_load -pin_load 0.0100 [get_ports {act_out[152]}]
set_load -pin_load 0.0100 [get_ports {act_out[151]}]
set_load -pin_load 0.0100 [get_ports {act_out[150]}]
set_load -pin_load 0.0100 [get_ports {act_out[149]}]
set_load -pin_load 0.0100 [get_ports {act_out[148]}]
set_load -pin_load 0.0100 [get_ports {act_out[147]}]
set_load -pin_load 0.0100 [get_ports {act_out[146]}]
set_load -pin_load 0.0100 [get_ports {act_out[145]}]
set_load -pin_load 0.0100 [get_ports {act_out[144]}]
set_load -pin_load 0.0100 [get_ports {act_out[143]}]
set_load -pin_load 0.0100 [get_ports {act_out[142]}]
set_load -pin_load 0.0100 [get_ports {act_out[141]}]
set_load -pin_load 0.0100 [get_ports {act_out[140]}]
set_load -pin_load 0.0100 [get_ports {act_out[139]}]
set_load -pin_load 0.0100 [get_ports {act_out[138]}]
set_load -pin_load 0.0100 [get_ports {act_out[137]}]
set_load -pin_load 0.0100 [get_ports {act_out[136]}]
set_load -pin_load 0.0100 [get_ports {act_out[135]}]
set_load -pin_load 0.0100 [get_ports {act_out[134]}]
set_load -pin_load 0.0100 [get_ports {act_out[133]}]
set_load -pin_load 0.0100 [get_ports {act_out[132]}]
set_load -pin_load 0.0100 [get_ports {act_out[131]}]
set_load -pin_load 0.0100 [get_ports {act_out[130]}]
set_load -pin_load 0.0100 [get_ports {act_out[129]}]
set_load -pin_load 0.0100 [get_ports {act_out[128]}]
set_load -pin_load 0.0100 [get_ports {act_out[127]}]
set_load -pin_load 0.0100 [get_ports {act_out[126]}]
set_load -pin_load 0.0100 [get_ports {act_out[125]}]
set_load -pin_load 0.0100 [get_ports {act_out[124]}]
set_load -pin_load 0.0100 [get_ports {act_out[123]}]
set_load -pin_load 0.0100 [get_ports {act_out[122]}]
set_load -pin_load 0.0100 [get_ports {act_out[121]}]
set_load -pin_load 0.0100 [get_ports {act_out[120]}]
set_load -pin_load 0.0100 [get_ports {act_out[119]}]
set_load -pin_load 0.0100 [get_ports {act_out[118]}]
set_load -pin_load 0.0100 [get_ports {act_out[117]}]
set_load -pin_load 0.0100 [get_ports {act_out[116]}]
set_load -pin_load 0.0100 [get_ports {act_out[115]}]
set_load -pin_load 0.0100 [get_ports {act_out[114]}]
set_load -pin_load 0.0100 [get_ports {act_out[113]}]
set_load -pin_load 0.0100 [get_ports {act_out[112]}]
set_load -pin_load 0.0100 [get_ports {act_out[111]}]
set_load -pin_load 0.0100 [get_ports {act_out[110]}]
set_load -pin_load 0.0100 [get_ports {act_out[109]}]
set_load -pin_load 0.0100 [get_ports {act_out[108]}]
set_load -pin_load 0.0100 [get_ports {act_out[107]}]
set_load -pin_load 0.0100 [get_ports {act_out[106]}]
set_load -pin_load 0.0100 [get_ports {act_out[105]}]
set_load -pin_load 0.0100 [get_ports {act_out[104]}]
set_load -pin_load 0.0100 [get_ports {act_out[103]}]
set_load -pin_load 0.0100 [get_ports {act_out[102]}]
set_load -pin_load 0.0100 [get_ports {act_out[101]}]
set_load -pin_load 0.0100 [get_ports {act_out[100]}]
set_load -pin_load 0.0100 [get_ports {act_out[99]}]
set_load -pin_load 0.0100 [get_ports {act_out[98]}]
set_load -pin_load 0.0100 [get_ports {act_out[97]}]
set_load -pin_load 0.0100 [get_ports {act_out[96]}]
set_load -pin_load 0.0100 [get_ports {act_out[95]}]
set_load -pin_load 0.0100 [get_ports {act_out[94]}]
set_load -pin_load 0.0100 [get_ports {act_out[93]}]
set_load -pin_load 0.0100 [get_ports {act_out[92]}]
set_load -pin_load 0.0100 [get_ports {act_out[91]}]
set_load -pin_load 0.0100 [get_ports {act_out[90]}]
set_load -pin_load 0.0100 [get_ports {act_out[89]}]
set_load -pin_load 0.0100 [get_ports {act_out[88]}]
set_load -pin_load 0.0100 [get_ports {act_out[87]}]
set_load -pin_load 0.0100 [get_ports {act_out[86]}]
set_load -pin_load 0.0100 [get_ports {act_out[85]}]
set_load -pin_load 0.0100 [get_ports {act_out[84]}]
set_load -pin_load 0.0100 [get_ports {act_out[83]}]
set_load -pin_load 0.0100 [get_ports {act_out[82]}]
set_load -pin_load 0.0100 [get_ports {act_out[81]}]
set_load -pin_load 0.0100 [get_ports {act_out[80]}]
set_load -pin_load 0.0100 [get_ports {act_out[79]}]
set_load -pin_load 0.0100 [get_ports {act_out[78]}]
set_load -pin_load 0.0100 [get_ports {act_out[77]}]
set_load -pin_load 0.0100 [get_ports {act_out[76]}]
set_load -pin_load 0.0100 [get_ports {act_out[75]}]
set_load -pin_load 0.0100 [get_ports {act_out[74]}]
set_load -pin_load 0.0100 [get_ports {act_out[73]}]
set_load -pin_load 0.0100 [get_ports {act_out[72]}]
set_load -pin_load 0.0100 [get_ports {act_out[71]}]
set_load -pin_load 0.0100 [get_ports {act_out[70]}]
set_load -pin_load 0.0100 [get_ports {act_out[69]}]
set_load -pin_load 0.0100 [get_ports {act_out[68]}]
set_load -pin_load 0.0100 [get_ports {act_out[67]}]
set_load -pin_load 0.0100 [get_ports {act_out[66]}]
set_load -pin_load 0.0100 [get_ports {act_out[65]}]
set_load -pin_load 0.0100 [get_ports {act_out[64]}]
set_load -pin_load 0.0100 [get_ports {act_out[63]}]
set_load -pin_load 0.0100 [get_ports {act_out[62]}]
set_load -pin_load 0.0100 [get_ports {act_out[61]}]
set_load -pin_load 0.0100 [get_ports {act_out[60]}]
set_load -pin_load 0.0100 [get_ports {act_out[59]}]
set_load -pin_load 0.0100 [get_ports {act_out[58]}]
set_load -pin_load 0.0100 [get_ports {act_out[57]}]
set_load -pin_load 0.0100 [get_ports {act_out[56]}]
set_load -pin_load 0.0100 [get_ports {act_out[55]}]
set_load -pin_load 0.0100 [get_ports {act_out[54]}]
set_load -pin_load 0.0100 [get_ports {act_out[53]}]
set_load -pin_load 0.0100 [get_ports {act_out[52]}]
set_load -pin_load 0.0100 [get_ports {act_out[51]}]
set_load -pin_load 0.0100 [get_ports {act_out[50]}]
set_load -pin_load 0.0100 [get_ports {act_out[49]}]
set_load -pin_load 0.0100 [get_ports {act_out[48]}]
set_load -pin_load 0.0100 [get_ports {act_out[47]}]
set_load -pin_load 0.0100 [get_ports {act_out[46]}]
set_load -pin_load 0.0100 [get_ports {act_out[45]}]
set_load -pin_load 0.0100 [get_ports {act_out[44]}]
set_load -pin_load 0.0100 [get_ports {act_out[43]}]
set_load -pin_load 0.0100 [get_ports {act_out[42]}]
set_load -pin_load 0.0100 [get_ports {act_out[41]}]
set_load -pin_load 0.0100 [get_ports {act_out[40]}]
set_load -pin_load 0.0100 [get_ports {act_out[39]}]
set_load -pin_load 0.0100 [get_ports {act_out[38]}]
set_load -pin_load 0.0100 [get_ports {act_out[37]}]
set_load -pin_load 0.0100 [get_ports {act_out[36]}]
set_load -pin_load 0.0100 [get_ports {act_out[35]}]
set_load -pin_load 0.0100 [get_ports {act_out[34]}]
set_load -pin_load 0.0100 [get_ports {act_out[33]}]
set_load -pin_load 0.0100 [get_ports {act_out[32]}]
set_load -pin_load 0.0100 [get_ports {act_out[31]}]
set_load -pin_load 0.0100 [get_ports {act_out[30]}]
set_load -pin_load 0.0100 [get_ports {act_out[29]}]
set_load -pin_load 0.0100 [get_ports {act_out[28]}]
set_load -pin_load 0.0100 [get_ports {act_out[27]}]
set_load -pin_load 0.0100 [get_ports {act_out[26]}]
set_load -pin_load 0.0100 [get_ports {act_out[25]}]
set_load -pin_load 0.0100 [get_ports {act_out[24]}]
set_load -pin_load 0.0100 [get_ports {act_out[23]}]
set_load -pin_load 0.0100 [get_ports {act_out[22]}]
set_load -pin_load 0.0100 [get_ports {act_out[21]}]
set_load -pin_load 0.0100 [get_ports {act_out[20]}]
set_load -pin_load 0.0100 [get_ports {act_out[19]}]
set_load -pin_load 0.0100 [get_ports {act_out[18]}]
set_load -pin_load 0.0100 [get_ports {act_out[17]}]
set_load -pin_load 0.0100 [get_ports {act_out[16]}]
set_load -pin_load 0.0100 [get_ports {act_out[15]}]
set_load -pin_load 0.0100 [get_ports {act_out[14]}]
set_load -pin_load 0.0100 [get_ports {act_out[13]}]
set_load -pin_load 0.0100 [get_ports {act_out[12]}]
set_load -pin_load 0.0100 [get_ports {act_out[11]}]
set_load -pin_load 0.0100 [get_ports {act_out[10]}]
set_load -pin_load 0.0100 [get_ports {act_out[9]}]
set_load -pin_load 0.0100 [get_ports {act_out[8]}]
set_load -pin_load 0.0100 [get_ports {act_out[7]}]
set_load -pin_load 0.0100 [get_ports {act_out[6]}]
set_load -pin_load 0.0100 [get_ports {act_out[5]}]
set_load -pin_load 0.0100 [get_ports {act_out[4]}]
set_load -pin_load 0.0100 [get_ports {act_out[3]}]
set_load -pin_load 0.0100 [get_ports {act_out[2]}]
set_load -pin_load 0.0100 [get_ports {act_out[1]}]
set_load -pin_load 0.0100 [get_ports {act_out[0]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[63]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[62]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[61]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[60]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[59]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[58]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[57]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[56]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[55]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[54]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[53]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[52]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[51]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[50]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[49]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[48]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[47]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[46]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[45]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[44]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[43]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[42]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[41]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[40]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[39]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[38]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[37]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[36]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[35]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[34]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[33]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[32]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[31]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[30]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[29]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[28]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[27]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[26]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[25]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[24]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[23]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[22]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[21]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[20]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[19]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[18]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[17]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[16]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[15]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[14]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[13]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[12]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[11]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[10]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[9]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[8]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[7]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[6]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[5]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[4]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[3]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[2]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[1]}]
set_load -pin_load 0.0100 [get_ports {bist_dout[0]}]
set_load -pin_load 0.0100 [get_ports {fus_handover[15]}]
set_load -pin_load 0.0100 [get_ports {fus_handover[14]}]
set_load -pin_load 0.0100 [get_ports {fus_handover[13]}]
set_load -pin_load 0.0100 [get_ports {fus_handover[12]}]
set_load -pin_load 0.0100 [get_ports {fus_handover[11]}]
set_load -pin_load 0.0100 [get_ports {fus_handover[10]}]
set_load -pin_load 0.0100 [get_ports {fus_handover[9]}]
set_load -pin_load 0.0100 [get_ports {fus_handover[8]}]
set_load -pin_load 0.0100 [get_ports {fus_handover[7]}]
set_load -pin_load 0.0100 [get_ports {fus_handover[6]}]
set_load -pin_load 0.0100 [get_ports {fus_handover[5]}]
set_load -pin_load 0.0100 [get_ports {fus_handover[4]}]
set_load -pin_load 0.0100 [get_ports {fus_handover[3]}]
set_load -pin_load 0.0100 [get_ports {fus_handover[2]}]
set_load -pin_load 0.0100 [get_ports {fus_handover[1]}]
set_load -pin_load 0.0100 [get_ports {fus_handover[0]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[159]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[158]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[157]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[156]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[155]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[154]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[153]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[152]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[151]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[150]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[149]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[148]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[147]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[146]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[145]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[144]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[143]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[142]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[141]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[140]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[139]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[138]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[137]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[136]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[135]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[134]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[133]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[132]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[131]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[130]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[129]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[128]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[127]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[126]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[125]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[124]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[123]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[122]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[121]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[120]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[119]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[118]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[117]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[116]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[115]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[114]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[113]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[112]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[111]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[110]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[109]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[108]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[107]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[106]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[105]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[104]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[103]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[102]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[101]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[100]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[99]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[98]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[97]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[96]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[95]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[94]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[93]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[92]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[91]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[90]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[89]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[88]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[87]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[86]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[85]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[84]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[83]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[82]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[81]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[80]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[79]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[78]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[77]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[76]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[75]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[74]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[73]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[72]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[71]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[70]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[69]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[68]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[67]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[66]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[65]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[64]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[63]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[62]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[61]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[60]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[59]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[58]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[57]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[56]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[55]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[54]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[53]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[52]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[51]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[50]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[49]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[48]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[47]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[46]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[45]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[44]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[43]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[42]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[41]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[40]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[39]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[38]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[37]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[36]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[35]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[34]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[33]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[32]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[31]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[30]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[29]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[28]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[27]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[26]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[25]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[24]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[23]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[22]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[21]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[20]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[19]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[18]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[17]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[16]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[15]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[14]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[13]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[12]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[11]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[10]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[9]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[8]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[7]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[6]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[5]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[4]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[3]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[2]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[1]}]
set_load -pin_load 0.0100 [get_ports {fus_pos[0]}]
set_load -pin_load 0.0100 [get_ports {fus_slot[15]}]
set_load -pin_load 0.0100 [get_ports {fus_slot[14]}]
set_load -pin_load 0.0100 [get_ports {fus_slot[13]}]
set_load -pin_load 0.0100 [get_ports {fus_slot[12]}]
set_load -pin_load 0.0100 [get_ports {fus_slot[11]}]
set_load -pin_load 0.0100 [get_ports {fus_slot[10]}]
set_load -pin_load 0.0100 [get_ports {fus_slot[9]}]
set_load -pin_load 0.0100 [get_ports {fus_slot[8]}]
set_load -pin_load 0.0100 [get_ports {fus_slot[7]}]
set_load -pin_load 0.0100 [get_ports {fus_slot[6]}]
set_load -pin_load 0.0100 [get_ports {fus_slot[5]}]
set_load -pin_load 0.0100 [get_ports {fus_slot[4]}]
set_load -pin_load 0.0100 [get_ports {fus_slot[3]}]
set_load -pin_load 0.0100 [get_ports {fus_slot[2]}]
set_load -pin_load 0.0100 [get_ports {fus_slot[1]}]
set_load -pin_load 0.0100 [get_ports {fus_slot[0]}]
set_load -pin_load 0.0100 [get_ports {fus_valid[3]}]
set_load -pin_load 0.0100 [get_ports {fus_valid[2]}]
set_load -pin_load 0.0100 [get_ports {fus_valid[1]}]
set_load -pin_load 0.0100 [get_ports {fus_valid[0]}]
set_load -pin_load 0.0100 [get_ports {ring_out_data[47]}]
set_load -pin_load 0.0100 [get_ports {ring_out_data[46]}]
set_load -pin_load 0.0100 [get_ports {ring_out_data[45]}]
set_load -pin_load 0.0100 [get_ports {ring_out_data[44]}]
set_load -pin_load 0.0100 [get_ports {ring_out_data[43]}]
set_load -pin_load 0.0100 [get_ports {ring_out_data[42]}]
set_load -pin_load 0.0100 [get_ports {ring_out_data[41]}]
set_load -pin_load 0.0100 [get_ports {ring_out_data[40]}]
set_load -pin_load 0.0100 [get_ports {ring_out_data[39]}]
set_load -pin_load 0.0100 [get_ports {ring_out_data[38]}]
set_load -pin_load 0.0100 [get_ports {ring_out_data[37]}]
set_load -pin_load 0.0100 [get_ports {ring_out_data[36]}]
set_load -pin_load 0.0100 [get_ports {ring_out_data[35]}]
set_load -pin_load 0.0100 [get_ports {ring_out_data[34]}]
set_load -pin_load 0.0100 [get_ports {ring_out_data[33]}]
set_load -pin_load 0.0100 [get_ports {ring_out_data[32]}]
set_load -pin_load 0.0100 [get_ports {ring_out_data[31]}]
set_load -pin_load 0.0100 [get_ports {ring_out_data[30]}]
set_load -pin_load 0.0100 [get_ports {ring_out_data[29]}]
set_load -pin_load 0.0100 [get_ports {ring_out_data[28]}]
set_load -pin_load 0.0100 [get_ports {ring_out_data[27]}]
set_load -pin_load 0.0100 [get_ports {ring_out_data[26]}]
set_load -pin_load 0.0100 [get_ports {ring_out_data[25]}]
set_load -pin_load 0.0100 [get_ports {ring_out_data[24]}]
set_load -pin_load 0.0100 [get_ports {ring_out_data[23]}]
set_load -pin_load 0.0100 [get_ports {ring_out_data[22]}]
set_load -pin_load 0.0100 [get_ports {ring_out_data[21]}]
set_load -pin_load 0.0100 [get_ports {ring_out_data[20]}]
set_load -pin_load 0.0100 [get_ports {ring_out_data[19]}]
set_load -pin_load 0.0100 [get_ports {ring_out_data[18]}]
set_load -pin_load 0.0100 [get_ports {ring_out_data[17]}]
set_load -pin_load 0.0100 [get_ports {ring_out_data[16]}]
set_load -pin_load 0.0100 [get_ports {ring_out_data[15]}]
set_load -pin_load 0.0100 [get_ports {ring_out_data[14]}]
set_load -pin_load 0.0100 [get_ports {ring_out_data[13]}]
set_load -pin_load 0.0100 [get_ports {ring_out_data[12]}]
set_load -pin_load 0.0100 [get_ports {ring_out_data[11]}]
set_load -pin_load 0.0100 [get_ports {ring_out_data[10]}]
set_load -pin_load 0.0100 [get_ports {ring_out_data[9]}]
set_load -pin_load 0.0100 [get_ports {ring_out_data[8]}]
set_load -pin_load 0.0100 [get_ports {ring_out_data[7]}]
set_load -pin_load 0.0100 [get_ports {ring_out_data[6]}]
set_load -pin_load 0.0100 [get_ports {ring_out_data[5]}]
set_load -pin_load 0.0100 [get_ports {ring_out_data[4]}]
set_load -pin_load 0.0100 [get_ports {ring_out_data[3]}]
set_load -pin_load 0.0100 [get_ports {ring_out_data[2]}]
set_load -pin_load 0.0100 [get_ports {ring_out_data[1]}]
set_load -pin_load 0.0100 [get_ports {ring_out_data[0]}]
set_load -pin_load 0.0100 [get_ports {scan_out[7]}]
set_load -pin_load 0.0100 [get_ports {scan_out[6]}]
set_load -pin_load 0.0100 [get_ports {scan_out[5]}]
set_load -pin_load 0.0100 [get_ports {scan_out[4]}]
set_load -pin_load 0.0100 [get_ports {scan_out[3]}]
set_load -pin_load 0.0100 [get_ports {scan_out[2]}]
set_load -pin_load 0.0100 [get_ports {scan_out[1]}]
set_load -pin_load 0.0100 [get_ports {scan_out[0]}]
set_case_analysis 1 [get_ports {scan_en}]
set_case_analysis 1 [get_ports {scan_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
###############################################################################
# Design Rules
###############################################################################
