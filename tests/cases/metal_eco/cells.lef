VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

PROPERTYDEFINITIONS
  MACRO CatenaDesignType STRING ;
END PROPERTYDEFINITIONS

MACRO sg13g2_tiehi
  CLASS CORE ;
  SIZE 1.44 BY 3.78 ;
  PIN L_HI
    DIRECTION OUTPUT ;
  END L_HI
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
END sg13g2_tiehi

MACRO sg13g2_tielo
  CLASS CORE ;
  SIZE 1.44 BY 3.78 ;
  PIN L_LO
    DIRECTION OUTPUT ;
  END L_LO
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
END sg13g2_tielo

MACRO sg13g2_nand2_1
  CLASS CORE ;
  SIZE 1.44 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END sg13g2_nand2_1

MACRO sg13g2_inv_1
  CLASS CORE ;
  SIZE 0.96 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END sg13g2_inv_1

MACRO sg13g2_nor2_1
  CLASS CORE ;
  SIZE 1.44 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END sg13g2_nor2_1

MACRO sg13g2_fill_2
  CLASS CORE SPACER ;
  SIZE 0.96 BY 3.78 ;
END sg13g2_fill_2
