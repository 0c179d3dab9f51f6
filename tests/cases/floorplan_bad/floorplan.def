VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tas_sector ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 400000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 2000 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_sram_a RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 290000 40000 ) N ;
    - u_sram_b RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 290000 220000 ) N ;
    - u_flop_a sg13g2_sdfrbpq_1 ;
    - u_flop_b sg13g2_sdfrbpq_1 ;
END COMPONENTS
END DESIGN
