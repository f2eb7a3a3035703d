# Bad abstract: its signal pin stands 5 um inside the edge, and Metal2 carries no obstruction
VERSION 5.8 ;
MACRO lsm_top
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 200 BY 300 ;
  PIN rx_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 99.93 5 100.23 5.6 ;
    END
  END rx_data[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT 42 0 58 10 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 42 290 58 300 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT 142 0 158 10 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT 142 290 158 300 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT 0 0 200 300 ;
  END
END lsm_top
END LIBRARY
