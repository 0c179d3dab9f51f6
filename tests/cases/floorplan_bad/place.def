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
    - u_flop_a sg13g2_sdfrbpq_1 + PLACED ( 20160 11340 ) N ;
    - u_flop_b sg13g2_sdfrbpq_1 + PLACED ( 40320 11340 ) N ;
END COMPONENTS
PINS 5 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 999900 200000 ) W ;
    - hit_data[0] + NET hit_data[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 999900 100000 ) W ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 999900 300000 ) W ;
    - scan_out[0] + NET flop_b_q + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 999900 310000 ) W ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + PORT + LAYER Metal5 ( -1000 -1000 ) ( 1000 1000 ) + FIXED ( 500000 200000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + ROUTED Metal5 2000 + SHAPE STRIPE ( 10000 30000 ) ( 990000 30000 ) + USE POWER ;
END SPECIALNETS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( u_flop_a CLK ) ( u_flop_b CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop_a SCD ) + USE SIGNAL ;
    - flop_a_q ( u_flop_a Q ) ( u_flop_b SCD ) ( u_flop_b D ) + USE SIGNAL ;
    - flop_b_q ( u_flop_b Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
