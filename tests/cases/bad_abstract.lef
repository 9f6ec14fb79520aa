VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO leucite_sfu
  FOREIGN leucite_sfu 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 60 ;
  PIN act_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 29.9 0.72 30.1 ;
    END
  END act_in[0]
  PIN act_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 99.28 34.9 100 35.1 ;
    END
  END act_out[0]
  PIN fus_valid[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT 49.9 59.28 50.1 60 ;
    END
  END fus_valid[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 28.9 12 31.1 48 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 68.9 12 71.1 48 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT 0 0 100 60 ;
    LAYER Metal2 ;
      RECT 0 0 100 60 ;
    LAYER Metal3 ;
      RECT 0 0 100 60 ;
    LAYER Metal4 ;
      RECT 0 0 100 60 ;
    LAYER Metal5 ;
      RECT 0 0 100 60 ;
    LAYER TopMetal1 ;
      RECT 0 0 100 60 ;
  END
END leucite_sfu

END LIBRARY
