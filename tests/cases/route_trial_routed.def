# ============================================================================
# route_trial_routed.def : top around lane_block with both nets routed
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN route_trial ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 15520 14520 ) ;

COMPONENTS 1 ;
    - u_block lane_block + FIXED ( 5760 5760 ) N ;
END COMPONENTS

PINS 2 ;
    - a_in + NET a_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 7260 ) N ;
    - b_out + NET b_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 7776 14478 ) N ;
END PINS

SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER ;
END SPECIALNETS

NETS 2 ;
    - a_in ( PIN a_in ) ( u_block a_in ) + USE SIGNAL
      + ROUTED M4 ( 12 7260 ) ( 5772 * ) ;
    - b_out ( PIN b_out ) ( u_block b_out ) + USE SIGNAL
      + ROUTED M5 ( 7776 14508 ) ( * 12000 ) VIA45 ( 7872 * ) VIA45 ( * 11000 ) VIA45 ( 7776 * ) VIA45 ( * 8688 )
      NEW M4 ( 7872 12000 ) RECT ( -30 -12 30 12 ) ;
END NETS

END DESIGN
