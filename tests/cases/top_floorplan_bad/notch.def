VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tas_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 2884140 ) ( 1706880 2884140 ) ( 1706880 1976940 ) ( 2629920 1976940 ) ( 2629920 0 ) ;
ROW ROW_0 CoreSite 20160 22680 N DO 200 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
    - u_sector0 tas_sector + FIXED ( 120480 22680 ) N ;
    - u_sector1 tas_sector + FIXED ( 120480 744660 ) N ;
    - u_sector2 tas_sector + FIXED ( 120480 1466640 ) N ;
    - u_sector3 tas_sector + FIXED ( 120480 2188620 ) N ;
    - u_memory_high RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1846560 64260 ) FS ;
    - u_memory_low RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1846560 283500 ) N ;
    - u_flop_a sg13g2_sdfrbpq_1 + PLACED ( 40320 22680 ) N ;
    - u_flop_b sg13g2_sdfrbpq_1 + PLACED ( 60480 22680 ) N ;
END COMPONENTS
PINS 7 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -1000 ) ( 100 1000 ) + PLACED ( 1500000 1000 ) N ;
    - ahb_clk + NET ahb_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -1000 ) ( 100 1000 ) + PLACED ( 2000000 1000 ) N ;
    - hit_data[0] + NET hit_data[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -1000 -100 ) ( 1000 100 ) + PLACED ( 1000 400000 ) N ;
    - trk_valid + NET trk_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -1000 ) ( 100 1000 ) + PLACED ( 1726880 1975730 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -1000 ) ( 100 1000 ) + PLACED ( 1510000 1000 ) N ;
    - scan_out[16] + NET flop_b_q + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -100 -1000 ) ( 100 1000 ) + PLACED ( 1520000 1000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + PORT + LAYER TopMetal2 ( -2500 -1000 ) ( 2500 1000 ) + FIXED ( 1000000 30000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + ROUTED TopMetal2 5000 + SHAPE STRIPE ( 20000 30000 ) ( 2570000 30000 ) + USE POWER ;
END SPECIALNETS
NETS 5 ;
    - core_clk ( PIN core_clk ) ( u_flop_a CLK ) + USE SIGNAL ;
    - ahb_clk ( PIN ahb_clk ) ( u_flop_b CLK ) + USE SIGNAL ;
    - scan_in[16] ( PIN scan_in[16] ) ( u_flop_a SCD ) + USE SIGNAL ;
    - flop_a_q ( u_flop_a Q ) ( u_flop_b SCD ) + USE SIGNAL ;
    - flop_b_q ( u_flop_b Q ) ( PIN scan_out[16] ) + USE SIGNAL ;
END NETS
END DESIGN
