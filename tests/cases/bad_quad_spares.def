# One spare gate among a hundred cells, with an open input and cells 500 um away
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lsm_quad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 20000 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 1230 BY 1 STEP 480 0 ;
COMPONENTS 100 ;
    - logic_0 sg13g2_inv_1 + PLACED ( 4800 3780 ) N ;
    - logic_1 sg13g2_inv_1 + PLACED ( 10560 3780 ) N ;
    - logic_2 sg13g2_inv_1 + PLACED ( 16320 3780 ) N ;
    - logic_3 sg13g2_inv_1 + PLACED ( 22080 3780 ) N ;
    - logic_4 sg13g2_inv_1 + PLACED ( 27840 3780 ) N ;
    - logic_5 sg13g2_inv_1 + PLACED ( 33600 3780 ) N ;
    - logic_6 sg13g2_inv_1 + PLACED ( 39360 3780 ) N ;
    - logic_7 sg13g2_inv_1 + PLACED ( 45120 3780 ) N ;
    - logic_8 sg13g2_inv_1 + PLACED ( 50880 3780 ) N ;
    - logic_9 sg13g2_inv_1 + PLACED ( 56640 3780 ) N ;
    - logic_10 sg13g2_inv_1 + PLACED ( 62400 3780 ) N ;
    - logic_11 sg13g2_inv_1 + PLACED ( 68160 3780 ) N ;
    - logic_12 sg13g2_inv_1 + PLACED ( 73920 3780 ) N ;
    - logic_13 sg13g2_inv_1 + PLACED ( 79680 3780 ) N ;
    - logic_14 sg13g2_inv_1 + PLACED ( 85440 3780 ) N ;
    - logic_15 sg13g2_inv_1 + PLACED ( 91200 3780 ) N ;
    - logic_16 sg13g2_inv_1 + PLACED ( 96960 3780 ) N ;
    - logic_17 sg13g2_inv_1 + PLACED ( 102720 3780 ) N ;
    - logic_18 sg13g2_inv_1 + PLACED ( 108480 3780 ) N ;
    - logic_19 sg13g2_inv_1 + PLACED ( 114240 3780 ) N ;
    - logic_20 sg13g2_inv_1 + PLACED ( 120000 3780 ) N ;
    - logic_21 sg13g2_inv_1 + PLACED ( 125760 3780 ) N ;
    - logic_22 sg13g2_inv_1 + PLACED ( 131520 3780 ) N ;
    - logic_23 sg13g2_inv_1 + PLACED ( 137280 3780 ) N ;
    - logic_24 sg13g2_inv_1 + PLACED ( 143040 3780 ) N ;
    - logic_25 sg13g2_inv_1 + PLACED ( 148800 3780 ) N ;
    - logic_26 sg13g2_inv_1 + PLACED ( 154560 3780 ) N ;
    - logic_27 sg13g2_inv_1 + PLACED ( 160320 3780 ) N ;
    - logic_28 sg13g2_inv_1 + PLACED ( 166080 3780 ) N ;
    - logic_29 sg13g2_inv_1 + PLACED ( 171840 3780 ) N ;
    - logic_30 sg13g2_inv_1 + PLACED ( 177600 3780 ) N ;
    - logic_31 sg13g2_inv_1 + PLACED ( 183360 3780 ) N ;
    - logic_32 sg13g2_inv_1 + PLACED ( 189120 3780 ) N ;
    - logic_33 sg13g2_inv_1 + PLACED ( 194880 3780 ) N ;
    - logic_34 sg13g2_inv_1 + PLACED ( 200640 3780 ) N ;
    - logic_35 sg13g2_inv_1 + PLACED ( 206400 3780 ) N ;
    - logic_36 sg13g2_inv_1 + PLACED ( 212160 3780 ) N ;
    - logic_37 sg13g2_inv_1 + PLACED ( 217920 3780 ) N ;
    - logic_38 sg13g2_inv_1 + PLACED ( 223680 3780 ) N ;
    - logic_39 sg13g2_inv_1 + PLACED ( 229440 3780 ) N ;
    - logic_40 sg13g2_inv_1 + PLACED ( 235200 3780 ) N ;
    - logic_41 sg13g2_inv_1 + PLACED ( 240960 3780 ) N ;
    - logic_42 sg13g2_inv_1 + PLACED ( 246720 3780 ) N ;
    - logic_43 sg13g2_inv_1 + PLACED ( 252480 3780 ) N ;
    - logic_44 sg13g2_inv_1 + PLACED ( 258240 3780 ) N ;
    - logic_45 sg13g2_inv_1 + PLACED ( 264000 3780 ) N ;
    - logic_46 sg13g2_inv_1 + PLACED ( 269760 3780 ) N ;
    - logic_47 sg13g2_inv_1 + PLACED ( 275520 3780 ) N ;
    - logic_48 sg13g2_inv_1 + PLACED ( 281280 3780 ) N ;
    - logic_49 sg13g2_inv_1 + PLACED ( 287040 3780 ) N ;
    - logic_50 sg13g2_inv_1 + PLACED ( 292800 3780 ) N ;
    - logic_51 sg13g2_inv_1 + PLACED ( 298560 3780 ) N ;
    - logic_52 sg13g2_inv_1 + PLACED ( 304320 3780 ) N ;
    - logic_53 sg13g2_inv_1 + PLACED ( 310080 3780 ) N ;
    - logic_54 sg13g2_inv_1 + PLACED ( 315840 3780 ) N ;
    - logic_55 sg13g2_inv_1 + PLACED ( 321600 3780 ) N ;
    - logic_56 sg13g2_inv_1 + PLACED ( 327360 3780 ) N ;
    - logic_57 sg13g2_inv_1 + PLACED ( 333120 3780 ) N ;
    - logic_58 sg13g2_inv_1 + PLACED ( 338880 3780 ) N ;
    - logic_59 sg13g2_inv_1 + PLACED ( 344640 3780 ) N ;
    - logic_60 sg13g2_inv_1 + PLACED ( 350400 3780 ) N ;
    - logic_61 sg13g2_inv_1 + PLACED ( 356160 3780 ) N ;
    - logic_62 sg13g2_inv_1 + PLACED ( 361920 3780 ) N ;
    - logic_63 sg13g2_inv_1 + PLACED ( 367680 3780 ) N ;
    - logic_64 sg13g2_inv_1 + PLACED ( 373440 3780 ) N ;
    - logic_65 sg13g2_inv_1 + PLACED ( 379200 3780 ) N ;
    - logic_66 sg13g2_inv_1 + PLACED ( 384960 3780 ) N ;
    - logic_67 sg13g2_inv_1 + PLACED ( 390720 3780 ) N ;
    - logic_68 sg13g2_inv_1 + PLACED ( 396480 3780 ) N ;
    - logic_69 sg13g2_inv_1 + PLACED ( 402240 3780 ) N ;
    - logic_70 sg13g2_inv_1 + PLACED ( 408000 3780 ) N ;
    - logic_71 sg13g2_inv_1 + PLACED ( 413760 3780 ) N ;
    - logic_72 sg13g2_inv_1 + PLACED ( 419520 3780 ) N ;
    - logic_73 sg13g2_inv_1 + PLACED ( 425280 3780 ) N ;
    - logic_74 sg13g2_inv_1 + PLACED ( 431040 3780 ) N ;
    - logic_75 sg13g2_inv_1 + PLACED ( 436800 3780 ) N ;
    - logic_76 sg13g2_inv_1 + PLACED ( 442560 3780 ) N ;
    - logic_77 sg13g2_inv_1 + PLACED ( 448320 3780 ) N ;
    - logic_78 sg13g2_inv_1 + PLACED ( 454080 3780 ) N ;
    - logic_79 sg13g2_inv_1 + PLACED ( 459840 3780 ) N ;
    - logic_80 sg13g2_inv_1 + PLACED ( 465600 3780 ) N ;
    - logic_81 sg13g2_inv_1 + PLACED ( 471360 3780 ) N ;
    - logic_82 sg13g2_inv_1 + PLACED ( 477120 3780 ) N ;
    - logic_83 sg13g2_inv_1 + PLACED ( 482880 3780 ) N ;
    - logic_84 sg13g2_inv_1 + PLACED ( 488640 3780 ) N ;
    - logic_85 sg13g2_inv_1 + PLACED ( 494400 3780 ) N ;
    - logic_86 sg13g2_inv_1 + PLACED ( 500160 3780 ) N ;
    - logic_87 sg13g2_inv_1 + PLACED ( 505920 3780 ) N ;
    - logic_88 sg13g2_inv_1 + PLACED ( 511680 3780 ) N ;
    - logic_89 sg13g2_inv_1 + PLACED ( 517440 3780 ) N ;
    - logic_90 sg13g2_inv_1 + PLACED ( 523200 3780 ) N ;
    - logic_91 sg13g2_inv_1 + PLACED ( 528960 3780 ) N ;
    - logic_92 sg13g2_inv_1 + PLACED ( 534720 3780 ) N ;
    - logic_93 sg13g2_inv_1 + PLACED ( 540480 3780 ) N ;
    - logic_94 sg13g2_inv_1 + PLACED ( 546240 3780 ) N ;
    - logic_95 sg13g2_inv_1 + PLACED ( 552000 3780 ) N ;
    - logic_96 sg13g2_inv_1 + PLACED ( 557760 3780 ) N ;
    - logic_97 sg13g2_inv_1 + PLACED ( 563520 3780 ) N ;
    - spare_0_0 sg13g2_nand2_1 + PLACED ( 9600 3780 ) N ;
    - spare_0_tie_0 sg13g2_tielo + PLACED ( 11520 3780 ) N ;
END COMPONENTS
NETS 1 ;
    - spare_0_low_0 ( spare_0_tie_0 L_LO ) ( spare_0_0 A ) ;
END NETS
END DESIGN
