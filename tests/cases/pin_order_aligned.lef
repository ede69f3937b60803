# ============================================================================
# pin_order_aligned.lef : abstract with pass-through pins face to face
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO pass_block
  FOREIGN pass_block 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  9.984 0 10.016 0.069 ;
    END
  END clk
  PIN m_axi_wlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.988 9.916 5.012 10 ;
    END
  END m_axi_wlast
  PIN pt_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 2.176 0.4 2.208 ;
    END
  END pt_in_data[0]
  PIN pt_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 2.304 0.4 2.336 ;
    END
  END pt_in_data[1]
  PIN pt_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  19.6 2.176 20 2.208 ;
    END
  END pt_out_data[0]
  PIN pt_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  19.6 2.304 20 2.336 ;
    END
  END pt_out_data[1]
  PIN s_axis_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.628 0.069 8.652 ;
    END
  END s_axis_tvalid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  9.2 1 10.8 9 ;
    END
  END VDD
  OBS
    LAYER M6 ;
     RECT  1 1 19 9 ;
  END
END pass_block

END LIBRARY
