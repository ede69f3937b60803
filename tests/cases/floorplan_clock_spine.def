VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nene_dau4 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 281232 200880 ) ;
ROW ROW_1_1 asap7sc7p5t 3024 2430 FS DO 92 BY 1 STEP 54 0 ;
ROW ROW_0_1 asap7sc7p5t 3024 2160 N DO 92 BY 1 STEP 54 0 ;
ROW ROW_0_2 asap7sc7p5t 28782 2160 N DO 422 BY 1 STEP 54 0 ;
ROW ROW_0_4 asap7sc7p5t 93096 2160 N DO 422 BY 1 STEP 54 0 ;
ROW ROW_0_5 asap7sc7p5t 136674 2160 N DO 147 BY 1 STEP 54 0 ;
ROW ROW_0_6 asap7sc7p5t 165348 2160 N DO 423 BY 1 STEP 54 0 ;
ROW ROW_0_8 asap7sc7p5t 229662 2160 N DO 422 BY 1 STEP 54 0 ;
ROW ROW_0_9 asap7sc7p5t 273240 2160 N DO 92 BY 1 STEP 54 0 ;
ROW ROW_1_2 asap7sc7p5t 28782 2430 FS DO 422 BY 1 STEP 54 0 ;
ROW ROW_1_4 asap7sc7p5t 93096 2430 FS DO 422 BY 1 STEP 54 0 ;
ROW ROW_1_5 asap7sc7p5t 136674 2430 FS DO 147 BY 1 STEP 54 0 ;
ROW ROW_1_6 asap7sc7p5t 165348 2430 FS DO 423 BY 1 STEP 54 0 ;
ROW ROW_1_8 asap7sc7p5t 229662 2430 FS DO 422 BY 1 STEP 54 0 ;
ROW ROW_1_9 asap7sc7p5t 273240 2430 FS DO 92 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
    - g_bank\[0\].u_part_bank.u_sram.u_macro fakeregfile_128x64 + FIXED ( 16648 164160 ) FN ;
    - g_bank\[1\].u_part_bank.u_sram.u_macro fakeregfile_128x64 + FIXED ( 43032 164160 ) N ;
    - g_bank\[2\].u_part_bank.u_sram.u_macro fakeregfile_128x64 + FIXED ( 60040 164160 ) FN ;
    - g_bank\[3\].u_part_bank.u_sram.u_macro fakeregfile_128x64 + FIXED ( 86376 164160 ) N ;
    - g_bank\[4\].u_part_bank.u_sram.u_macro fakeregfile_128x64 + FIXED ( 103384 164160 ) FN ;
    - g_bank\[5\].u_part_bank.u_sram.u_macro fakeregfile_128x64 + FIXED ( 129768 164160 ) N ;
    - g_bank\[6\].u_part_bank.u_sram.u_macro fakeregfile_128x64 + FIXED ( 146728 164160 ) FN ;
    - g_bank\[7\].u_part_bank.u_sram.u_macro fakeregfile_128x64 + FIXED ( 173112 164160 ) N ;
    - g_lane\[0\].u_cuckoo_lane.g_port\[0\].u_table.u_macro fakeram_256x128 + FIXED ( 10016 2160 ) FN ;
    - g_lane\[0\].u_cuckoo_lane.g_port\[1\].u_table.u_macro fakeram_256x128 + FIXED ( 53592 2160 ) N ;
    - g_lane\[0\].u_cuckoo_lane.u_count_table.u_counts.u_macro fakeregfile_128x64 + FIXED ( 35976 88560 ) N ;
    - g_lane\[1\].u_cuckoo_lane.g_port\[0\].u_table.u_macro fakeram_256x128 + FIXED ( 74336 2160 ) FN ;
    - g_lane\[1\].u_cuckoo_lane.g_port\[1\].u_table.u_macro fakeram_256x128 + FIXED ( 117912 2160 ) N ;
    - g_lane\[1\].u_cuckoo_lane.u_count_table.u_counts.u_macro fakeregfile_128x64 + FIXED ( 100296 88560 ) N ;
    - g_lane\[2\].u_cuckoo_lane.g_port\[0\].u_table.u_macro fakeram_256x128 + FIXED ( 146624 2160 ) FN ;
    - g_lane\[2\].u_cuckoo_lane.g_port\[1\].u_table.u_macro fakeram_256x128 + FIXED ( 190200 2160 ) N ;
    - g_lane\[2\].u_cuckoo_lane.u_count_table.u_counts.u_macro fakeregfile_128x64 + FIXED ( 172584 88560 ) N ;
    - g_lane\[3\].u_cuckoo_lane.g_port\[0\].u_table.u_macro fakeram_256x128 + FIXED ( 210896 2160 ) FN ;
    - g_lane\[3\].u_cuckoo_lane.g_port\[1\].u_table.u_macro fakeram_256x128 + FIXED ( 254472 2160 ) N ;
    - g_lane\[3\].u_cuckoo_lane.u_count_table.u_counts.u_macro fakeregfile_128x64 + FIXED ( 236856 88560 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 140616 200 ) N ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 1 ;
    - clk ( PIN clk ) + USE CLOCK ;
END NETS
END DESIGN
