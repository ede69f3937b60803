VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pass_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
PINS 7 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -4000 ) ( 800 4000 )
        + FIXED ( 10000 5000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 10000 34 ) N ;
    - pt_in_data[0] + NET pt_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -40 -16 ) ( 40 16 )
        + PLACED ( 40 2192 ) N ;
    - pt_in_data[1] + NET pt_in_data[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M6 ( -40 -16 ) ( 40 16 )
      + PLACED ( 40 2320 ) N ;
    - pt_out_data[0] + NET pt_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -40 -16 ) ( 40 16 )
        + PLACED ( 19960 2192 ) N ;
    - pt_out_data[1] + NET pt_out_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 -40 ) ( 16 40 )
        + PLACED ( 19960 2400 ) E ;
    - m_axi_wlast + NET m_axi_wlast + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5000 9958 ) N ;
END PINS
END DESIGN
