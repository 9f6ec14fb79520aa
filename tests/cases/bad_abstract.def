VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN leucite_sfu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
COMPONENTS 1 ;
    - u_act.dout\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 40000 30000 ) N ;
END COMPONENTS
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -18000 ) ( 1100 18000 )
        + FIXED ( 30000 30000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1100 -18000 ) ( 1100 18000 )
        + FIXED ( 70000 30000 ) N ;
    - act_in[0] + NET act_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 30000 ) N ;
    - act_out[0] + NET act_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 99640 30000 ) N ;
    - fus_valid[0] + NET fus_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 50000 59640 ) N ;
END PINS
NETS 2 ;
    - act_in[0] ( PIN act_in[0] ) ( u_act.dout\[0\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - act_out[0] ( PIN act_out[0] ) ( u_act.dout\[0\]$_DFF_PP0_ Q ) + USE SIGNAL ;
END NETS
END DESIGN
