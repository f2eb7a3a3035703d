VERSION 5.8 ;
DESIGN lsm_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 300000 ) ;
COMPONENTS 1 ;
    - u_inv sg13g2_inv_1 + PLACED ( 50000 50000 ) N ;
END COMPONENTS
PINS 3 ;
    - VDD + NET VDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -8000 -5000 ) ( 8000 5000 )
        + FIXED ( 50000 5000 ) N
      + PORT
        + LAYER TopMetal2 ( -8000 -5000 ) ( 8000 5000 )
        + FIXED ( 50000 295000 ) N ;
    - VSS + NET VSS + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -8000 -5000 ) ( 8000 5000 )
        + FIXED ( 150000 5000 ) N
      + PORT
        + LAYER TopMetal2 ( -8000 -5000 ) ( 8000 5000 )
        + FIXED ( 150000 295000 ) N ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 0 ) ( 150 600 )
        + FIXED ( 100080 0 ) N ;
END PINS
NETS 1 ;
    - rx_data[0] ( PIN rx_data[0] ) ( u_inv A )
      + ROUTED Metal2 ( 100080 300 ) ( 100080 50000 ) ;
END NETS
END DESIGN
