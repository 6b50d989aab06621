VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO BUF
  CLASS CORE ;
  SIZE 2 BY 4 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN X
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END X
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
END BUF

MACRO INV
  CLASS CORE ;
  SIZE 1 BY 4 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
END INV

MACRO NAND
  CLASS CORE ;
  SIZE 2 BY 4 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN B
    DIRECTION INPUT ;
    USE SIGNAL ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
END NAND

MACRO TIEHI
  CLASS CORE ;
  SIZE 1 BY 4 ;
  PIN L_HI
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END L_HI
END TIEHI

MACRO SCANFLOP
  CLASS CORE ;
  SIZE 10 BY 4 ;
  PIN CLK
    DIRECTION INPUT ;
    USE SIGNAL ;
  END CLK
  PIN D
    DIRECTION INPUT ;
    USE SIGNAL ;
  END D
  PIN SCD
    DIRECTION INPUT ;
    USE SIGNAL ;
  END SCD
  PIN SCE
    DIRECTION INPUT ;
    USE SIGNAL ;
  END SCE
  PIN RESET_B
    DIRECTION INPUT ;
    USE SIGNAL ;
  END RESET_B
  PIN Q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Q
  PIN Q_N
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Q_N
END SCANFLOP

END LIBRARY
