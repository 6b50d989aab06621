VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO seedeater
  FOREIGN seedeater 0 0 ;
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 600 BY 500 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.7254 LAYER Metal5 ;
    PORT
      LAYER Metal2 ;
        RECT  99.9 0 100.1 0.72 ;
    END
  END core_clk
  PIN gram_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 199.9 0.72 200.1 ;
    END
  END gram_data[0]
  PIN sym_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  599.28 99.9 600 100.1 ;
    END
  END sym_data[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  498 10 502 490 ;
      LAYER TopMetal1 ;
        RECT  198 10 202 490 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 300 500 ;
     RECT  300 0 600 200 ;
    LAYER Metal3 ;
     RECT  0 0 300 500 ;
     RECT  300 0 600 200 ;
    LAYER TopMetal1 ;
     RECT  0 0 300 500 ;
     RECT  300 0 600 200 ;
  END
END seedeater

END LIBRARY
