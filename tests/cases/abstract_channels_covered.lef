# ============================================================================
# abstract_channels_covered.lef : abstract with a pin inside an obstruction
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO lane_block
  FOREIGN lane_block 0 0 ;
  CLASS BLOCK ;
  SIZE 4 BY 3 ;
  PIN a_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1.488 0.084 1.512 ;
    END
  END a_in
  PIN b_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.004 2.916 2.028 3 ;
    END
  END b_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  1 0 2.6 3 ;
    END
  END VDD
  OBS
    LAYER M4 ;
      RECT  0 0 0.5 1.416 ;
      RECT  0 1.584 0.5 3 ;
      RECT  0.132 1.416 0.5 1.584 ;
      RECT  0 1.4 0.1 1.6 ;
      RECT  0.5 0.5 3.5 2.5 ;
    LAYER M5 ;
      RECT  0 2.5 1.932 3 ;
      RECT  2.1 2.5 4 3 ;
      RECT  1.932 2.5 2.1 2.868 ;
      RECT  0.5 0.5 3.5 2.5 ;
  END
END lane_block

END LIBRARY
