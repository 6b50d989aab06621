VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 61480 11120 ) ( 61480 388880 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 137080 11120 ) ( 137080 388880 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 23680 11120 ) ( 23680 388880 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 99280 11120 ) ( 99280 388880 ) ;
END SPECIALNETS
END DESIGN
