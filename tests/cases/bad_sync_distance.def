VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN leucite_sfu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 800000 200000 ) ;
COMPONENTS 7 ;
    - u_core_reset.stage1_q$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 20160 37800 ) N ;
    - u_core_reset.stage2_q$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 20160 41580 ) FS ;
    - u_core_reset.stage3_q$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 36960 41580 ) FS ;
    - u_ring_ctrl.u_status_sync.stage1_q\[2\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 400320 90720 ) N ;
    - u_ring_ctrl.u_status_sync.stage2_q\[2\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 417120 90720 ) N ;
    - u_ring_ctrl.u_status_sync.stage1_q\[3\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 100320 151200 ) N ;
    - u_ring_ctrl.u_status_sync.stage2_q\[3\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 700320 151200 ) N ;
END COMPONENTS
END DESIGN
