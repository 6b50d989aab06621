VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO seedeater
  CLASS BLOCK ;
  SIZE 2493.6 BY 2169.72 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  2400 10 2404 2159 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 2193.6 2169.72 ;
     RECT  2193.6 0 2493.6 1869.72 ;
    LAYER Metal2 ;
     RECT  0 0 2193.6 2169.72 ;
     RECT  2193.6 0 2493.6 1869.72 ;
    LAYER Metal3 ;
     RECT  0 0 2193.6 2169.72 ;
     RECT  2193.6 0 2493.6 1869.72 ;
    LAYER Metal4 ;
     RECT  0 0 2193.6 2169.72 ;
     RECT  2193.6 0 2493.6 1869.72 ;
    LAYER Metal5 ;
     RECT  0 0 2193.6 2169.72 ;
     RECT  2193.6 0 2493.6 1869.72 ;
    LAYER TopMetal1 ;
     RECT  0 0 2493.6 2169.72 ;
  END
END seedeater
END LIBRARY
