VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO nene_dau4_1g
  FOREIGN nene_dau4_1g 0 0 ;
  CLASS BLOCK ;
  SIZE 27.648 BY 19.872 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.824 0 13.848 0.4 ;
    END
  END clk
  PIN m_axi_awvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.792 19.788 12.816 19.872 ;
    END
  END m_axi_awvalid
  PIN pt_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 2.392 0.084 2.416 ;
    END
  END pt_in_data[0]
  PIN pt_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  27.564 2.392 27.648 2.416 ;
    END
  END pt_out_data[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2.16 2.151 3.76 17.712 ;
        RECT  12.96 2.151 14.56 17.712 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  7.56 2.151 9.16 17.712 ;
        RECT  18.36 2.151 19.96 17.712 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
      RECT  2.160 2.160 25.488 17.712 ;
    LAYER LVTP ;
      RECT  2.160 2.160 25.488 17.712 ;
    LAYER SLVTN ;
      RECT  2.160 2.160 25.488 17.712 ;
    LAYER SLVTP ;
      RECT  2.160 2.160 25.488 17.712 ;
    LAYER M1 ;
      RECT  2.160 2.151 25.488 17.712 ;
    LAYER M5 ;
      RECT  0.6 0.5 27.048 19.372 ;
    LAYER M6 ;
      RECT  0.6 0.5 27.048 19.372 ;
    LAYER M9 ;
      RECT  2.16 2.151 3.76 17.712 ;
  END
END nene_dau4_1g

END LIBRARY
