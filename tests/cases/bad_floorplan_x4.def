VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN leucite_sfu_x4 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3453600 2158380 ) ;
ROW ROW_0 CoreSite 20160 22680 N DO 7111 BY 1 STEP 480 0 ;
ROW ROW_558 CoreSite 20160 2131920 FS DO 7111 BY 1 STEP 480 0 ;
COMPONENTS 9 ;
    - u_sfu.g_lane\[0\].u_grating.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 80640 1944360 ) N ;
    - u_sfu.g_lane\[0\].u_mirror.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 80640 1653020 ) FS ;
    - u_sfu.g_lane\[1\].u_grating.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 2588640 1944360 ) FN ;
    - u_sfu.g_lane\[1\].u_mirror.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 2956480 1653020 ) S ;
    - u_sfu.g_lane\[2\].u_grating.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 80640 22680 ) S ;
    - u_sfu.g_lane\[2\].u_mirror.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 80640 314020 ) N ;
    - u_sfu.g_lane\[3\].u_grating.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 2588640 22680 ) S ;
    - u_sfu.g_lane\[3\].u_mirror.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 2956480 314020 ) FN ;
    - u_sfu.u_act.dout\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1700000 1079000 ) N ;
END COMPONENTS
PINS 3 ;
    - act_in[0] + NET act_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 1079190 ) N ;
    - act_out[0] + NET act_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -360 -100 ) ( 360 100 )
        + FIXED ( 3453240 1079190 ) N ;
    - sns_strobe + NET sns_strobe + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1726800 360 ) N ;
END PINS
NETS 2 ;
    - act_in[0] ( PIN act_in[0] ) ( u_sfu.u_act.dout\[0\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - act_out[0] ( PIN act_out[0] ) ( u_sfu.u_act.dout\[0\]$_DFF_PP0_ Q ) + USE SIGNAL ;
END NETS
END DESIGN
