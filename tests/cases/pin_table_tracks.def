# ============================================================================
# pin_table_tracks.def : die and pin-layer tracks of the small pin cases
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pass_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
TRACKS X 16 DO 312 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 156 STEP 64 LAYER M7 ;
TRACKS X 60 DO 416 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 156 STEP 64 LAYER M6 ;
TRACKS X 8 DO 416 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 208 STEP 48 LAYER M5 ;
TRACKS X 45 DO 555 STEP 36 LAYER M4 ;
TRACKS Y 0 DO 208 STEP 48 LAYER M4 ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
