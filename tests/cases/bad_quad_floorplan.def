VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lsm_quad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1242720 570780 ) ;
ROW ROW_0 CoreSite 4800 143640 N DO 2569 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 147420 FS DO 2569 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
    - g_lane[0].u_lane.u_sram.u_memory RM_IHPSG13_1P_256x48_c2_bm_bist + FIRM ( 4800 3780 ) N ;
    - g_lane[1].u_lane.u_sram.u_memory RM_IHPSG13_1P_256x48_c2_bm_bist + FIRM ( 641440 448220 ) N ;
    - g_lane[2].u_lane.u_sram.u_memory RM_IHPSG13_1P_256x48_c2_bm_bist + FIRM ( 4800 448220 ) N ;
    - g_lane[3].u_lane.u_sram.u_memory RM_IHPSG13_1P_256x48_c2_bm_bist + FIRM ( 621440 3780 ) FS ;
    - held_word[0] sg13g2_dfrbpq_1 + PLACED ( 300000 130000 ) N ;
    - crowded_buffer sg13g2_buf_1 + PLACED ( 300480 143640 ) N ;
    - loose_gate sg13g2_slgcp_1 ;
END COMPONENTS
PINS 4 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 1242500 400000 ) N ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -100 -100 ) ( 100 100 )
        + PLACED ( 1242500 300000 ) N ;
    - dec_data[0] + NET dec_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 200 300000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 1242500 250000 ) N ;
END PINS
NETS 2 ;
    - rx_data[0] ( PIN rx_data[0] ) ( held_word[0] D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN
