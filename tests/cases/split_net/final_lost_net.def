VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN split_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
- u_driver sg13g2_buf_1 + PLACED ( 1000 1000 ) N ;
- u_load_a sg13g2_nand2_1 + PLACED ( 5000 1000 ) N ;
- u_load_b sg13g2_inv_1 + PLACED ( 9000 1000 ) N ;
END COMPONENTS
NETS 4 ;
- joined_net ( u_driver X ) ( u_load_a A ) + USE SIGNAL ;
- open_net ( u_driver X ) ( u_load_a B )
  ( u_load_b A ) + USE SIGNAL
  + ROUTED Metal2 ( 1000 1000 ) ( 5000 * ) ;
- lost_net ( u_load_b Y ) ( PIN lost_out ) + USE SIGNAL ;
- spare_out ( u_load_b Y ) + USE SIGNAL ;
END NETS
END DESIGN
