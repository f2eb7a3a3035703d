# Two decap cells against ten wide fill cells, under the decap share
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lsm_quad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 105 BY 1 STEP 480 0 ;
COMPONENTS 13 ;
    - held sg13g2_inv_1 + PLACED ( 4800 3780 ) N ;
    - DECAP_0 sg13g2_decap_4 + SOURCE DIST + PLACED ( 5760 3780 ) N ;
    - DECAP_1 sg13g2_decap_4 + SOURCE DIST + PLACED ( 7680 3780 ) N ;
    - FILL_0 sg13g2_fill_8 + SOURCE DIST + PLACED ( 9600 3780 ) N ;
    - FILL_1 sg13g2_fill_8 + SOURCE DIST + PLACED ( 13440 3780 ) N ;
    - FILL_2 sg13g2_fill_8 + SOURCE DIST + PLACED ( 17280 3780 ) N ;
    - FILL_3 sg13g2_fill_8 + SOURCE DIST + PLACED ( 21120 3780 ) N ;
    - FILL_4 sg13g2_fill_8 + SOURCE DIST + PLACED ( 24960 3780 ) N ;
    - FILL_5 sg13g2_fill_8 + SOURCE DIST + PLACED ( 28800 3780 ) N ;
    - FILL_6 sg13g2_fill_8 + SOURCE DIST + PLACED ( 32640 3780 ) N ;
    - FILL_7 sg13g2_fill_8 + SOURCE DIST + PLACED ( 36480 3780 ) N ;
    - FILL_8 sg13g2_fill_8 + SOURCE DIST + PLACED ( 40320 3780 ) N ;
    - FILL_9 sg13g2_fill_8 + SOURCE DIST + PLACED ( 44160 3780 ) N ;
END COMPONENTS
END DESIGN
