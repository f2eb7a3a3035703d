# Six scan flip-flops on a core of 627 um2, over the utilization target
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lsm_quad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 105 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 105 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 11340 N DO 105 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
    - shift[0] sg13g2_sdfrbpq_1 + PLACED ( 4800 3780 ) N ;
    - shift[1] sg13g2_sdfrbpq_1 + PLACED ( 21600 3780 ) N ;
    - shift[2] sg13g2_sdfrbpq_1 + PLACED ( 4800 7560 ) FS ;
    - shift[3] sg13g2_sdfrbpq_1 + PLACED ( 21600 7560 ) FS ;
    - shift[4] sg13g2_sdfrbpq_1 + PLACED ( 4800 11340 ) N ;
    - shift[5] sg13g2_sdfrbpq_1 + PLACED ( 21600 11340 ) N ;
    - DECAP_0 sg13g2_decap_8 + SOURCE DIST + PLACED ( 38400 11340 ) N ;
    - FILL_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 41760 11340 ) N ;
END COMPONENTS
END DESIGN
