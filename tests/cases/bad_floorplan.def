VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN leucite_sfu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2235360 1398600 ) ;
ROW ROW_0 CoreSite 20160 22680 N DO 4573 BY 1 STEP 480 0 ;
ROW ROW_357 CoreSite 20160 1372140 FS DO 4573 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - g_lane\[0\].u_grating.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 20160 1184580 ) FS ;
    - g_lane\[0\].u_mirror.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 20160 893240 ) N ;
    - g_lane\[1\].u_grating.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1430720 1184580 ) FN ;
    - g_lane\[1\].u_mirror.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1798560 893240 ) S ;
    - u_act.dout\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1000000 700000 ) N ;
END COMPONENTS
PINS 3 ;
    - act_in[0] + NET act_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 699300 ) N ;
    - act_out[0] + NET act_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -360 -100 ) ( 360 100 )
        + FIXED ( 2235000 699300 ) N ;
    - sns_strobe + NET sns_strobe + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 360 1398240 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT + COMPONENT g_lane\[0\].u_grating.u_macro RECT ( 20160 1184580 ) ( 804640 1375920 ) ;
END BLOCKAGES
NETS 2 ;
    - act_in[0] ( PIN act_in[0] ) ( u_act.dout\[0\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - act_out[0] ( PIN act_out[0] ) ( u_act.dout\[0\]$_DFF_PP0_ Q ) + USE SIGNAL ;
END NETS
END DESIGN
