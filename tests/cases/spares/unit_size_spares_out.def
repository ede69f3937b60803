VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nene_dau ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 20 ;
    - u_csr.flag_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - _000001_ INVx2_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - clockgate$_1 ICGx2_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - _000002_ AND2x2_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - u_writeback.w_last$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 1000 1350 ) FS ;
    - hash_valid$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 3000 1350 ) FS ;
    - _000003_ INVx1_ASAP7_75t_L + PLACED ( 5000 1350 ) FS ;
    - clockgate$_1_7 TIELOx1_ASAP7_75t_L + PLACED ( 6000 1350 ) FS ;
    - input1 BUFx2_ASAP7_75t_L + PLACED ( 100 1080 ) N ;
    - hold2 HB1xp67_ASAP7_75t_L + PLACED ( 7000 1080 ) N ;
    - clkbuf_0_clk BUFx24_ASAP7_75t_L + PLACED ( 8000 1080 ) N ;
    - clkbuf_1_clk BUFx4_ASAP7_75t_L + PLACED ( 9500 1350 ) FS ;
    - spare_01_flop0 SDFHx1_ASAP7_75t_L + FIXED ( 10000 1080 ) N ;
    - spare_01_inv0 INVx1_ASAP7_75t_L + FIXED ( 12000 1080 ) N ;
    - spare_01_tiehi0 TIEHIx1_ASAP7_75t_L + FIXED ( 12500 1080 ) N ;
    - spare_01_tielo0 TIELOx1_ASAP7_75t_L + FIXED ( 13000 1080 ) N ;
    - output9 HB1xp67_ASAP7_75t_L + PLACED ( 14000 1080 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 1080 ) N ;
    - PHY_EDGE_ROW_0_Left_2 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 1350 ) FS ;
    - FILLER_0_3 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 9000 1080 ) N ;
END COMPONENTS
END DESIGN
