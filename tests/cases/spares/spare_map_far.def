VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nene_dau ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 60000 ) ;
COMPONENTS 58 ;
    - u_csr.flag_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 20000 20250 ) N ;
    - _000001_ INVx2_ASAP7_75t_L + PLACED ( 25000 30240 ) N ;
    - clockgate$_1 ICGx2_ASAP7_75t_L + PLACED ( 40000 35100 ) N ;
    - _000002_ AND2x2_ASAP7_75t_L + PLACED ( 45000 25110 ) FS ;
    - u_writeback.w_last$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 80000 20250 ) N ;
    - hash_valid$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 60000 57780 ) FS ;
    - _000003_ INVx1_ASAP7_75t_L + PLACED ( 100000 30240 ) N ;
    - clockgate$_1_7 TIELOx1_ASAP7_75t_L + PLACED ( 70000 30240 ) N ;
    - input1 BUFx2_ASAP7_75t_L + PLACED ( 5000 30240 ) N ;
    - hold2 HB1xp67_ASAP7_75t_L + PLACED ( 60000 30240 ) N ;
    - clkbuf_0_clk BUFx24_ASAP7_75t_L + PLACED ( 55000 15120 ) N ;
    - spare_01_flop0 SDFHx1_ASAP7_75t_L + FIXED ( 28000 28080 ) N ;
    - spare_01_flop1 SDFHx1_ASAP7_75t_L + FIXED ( 29620 28080 ) N ;
    - spare_01_inv0 INVx1_ASAP7_75t_L + FIXED ( 31240 28080 ) N ;
    - spare_01_inv1 INVx1_ASAP7_75t_L + FIXED ( 32860 28080 ) N ;
    - spare_01_inv2 INVx1_ASAP7_75t_L + FIXED ( 34480 28080 ) N ;
    - spare_01_nand0 NAND2x1_ASAP7_75t_L + FIXED ( 36100 28080 ) N ;
    - spare_01_nand1 NAND2x1_ASAP7_75t_L + FIXED ( 28000 28350 ) FS ;
    - spare_01_nand2 NAND2x1_ASAP7_75t_L + FIXED ( 29620 28350 ) FS ;
    - spare_01_nor0 NOR2x1_ASAP7_75t_L + FIXED ( 31240 28350 ) FS ;
    - spare_01_nor1 NOR2x1_ASAP7_75t_L + FIXED ( 32860 28350 ) FS ;
    - spare_01_nor2 NOR2x1_ASAP7_75t_L + FIXED ( 34480 28350 ) FS ;
    - spare_01_aoi0 AOI22x1_ASAP7_75t_L + FIXED ( 36100 28350 ) FS ;
    - spare_01_aoi1 AOI22x1_ASAP7_75t_L + FIXED ( 28000 28620 ) N ;
    - spare_01_oai0 OAI22x1_ASAP7_75t_L + FIXED ( 29620 28620 ) N ;
    - spare_01_oai1 OAI22x1_ASAP7_75t_L + FIXED ( 31240 28620 ) N ;
    - spare_01_xor0 XOR2x1_ASAP7_75t_L + FIXED ( 32860 28620 ) N ;
    - spare_01_buf0 BUFx2_ASAP7_75t_L + FIXED ( 34480 28620 ) N ;
    - spare_01_buf1 BUFx4_ASAP7_75t_L + FIXED ( 36100 28620 ) N ;
    - spare_01_hold0 HB1xp67_ASAP7_75t_L + FIXED ( 28000 28890 ) FS ;
    - spare_01_hold1 HB1xp67_ASAP7_75t_L + FIXED ( 29620 28890 ) FS ;
    - spare_01_tiehi0 TIEHIx1_ASAP7_75t_L + FIXED ( 31240 28890 ) FS ;
    - spare_01_tielo0 TIELOx1_ASAP7_75t_L + FIXED ( 32860 28890 ) FS ;
    - spare_02_flop0 SDFHx1_ASAP7_75t_L + FIXED ( 88000 28080 ) N ;
    - spare_02_flop1 SDFHx1_ASAP7_75t_L + FIXED ( 89620 28080 ) N ;
    - spare_02_inv0 INVx1_ASAP7_75t_L + FIXED ( 91240 28080 ) N ;
    - spare_02_inv1 INVx1_ASAP7_75t_L + FIXED ( 92860 28080 ) N ;
    - spare_02_inv2 INVx1_ASAP7_75t_L + FIXED ( 94480 28080 ) N ;
    - spare_02_nand0 NAND2x1_ASAP7_75t_L + FIXED ( 96100 28080 ) N ;
    - spare_02_nand1 NAND2x1_ASAP7_75t_L + FIXED ( 88000 28350 ) FS ;
    - spare_02_nand2 NAND2x1_ASAP7_75t_L + FIXED ( 89620 28350 ) FS ;
    - spare_02_nor0 NOR2x1_ASAP7_75t_L + FIXED ( 91240 28350 ) FS ;
    - spare_02_nor1 NOR2x1_ASAP7_75t_L + FIXED ( 92860 28350 ) FS ;
    - spare_02_nor2 NOR2x1_ASAP7_75t_L + FIXED ( 94480 28350 ) FS ;
    - spare_02_aoi0 AOI22x1_ASAP7_75t_L + FIXED ( 96100 28350 ) FS ;
    - spare_02_aoi1 AOI22x1_ASAP7_75t_L + FIXED ( 88000 28620 ) N ;
    - spare_02_oai0 OAI22x1_ASAP7_75t_L + FIXED ( 89620 28620 ) N ;
    - spare_02_oai1 OAI22x1_ASAP7_75t_L + FIXED ( 91240 28620 ) N ;
    - spare_02_xor0 XOR2x1_ASAP7_75t_L + FIXED ( 92860 28620 ) N ;
    - spare_02_buf0 BUFx2_ASAP7_75t_L + FIXED ( 94480 28620 ) N ;
    - spare_02_buf1 BUFx4_ASAP7_75t_L + FIXED ( 96100 28620 ) N ;
    - spare_02_hold0 HB1xp67_ASAP7_75t_L + FIXED ( 88000 28890 ) FS ;
    - spare_02_hold1 HB1xp67_ASAP7_75t_L + FIXED ( 89620 28890 ) FS ;
    - spare_02_tiehi0 TIEHIx1_ASAP7_75t_L + FIXED ( 91240 28890 ) FS ;
    - spare_02_tielo0 TIELOx1_ASAP7_75t_L + FIXED ( 92860 28890 ) FS ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 1080 ) N ;
    - PHY_EDGE_ROW_0_Left_2 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 1350 ) FS ;
    - FILLER_0_3 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 9000 1080 ) N ;
END COMPONENTS
END DESIGN
