VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO mesh_port
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.8 BY 10.8 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 1.08 2.0 9.72 2.288 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 1.08 4.0 9.72 4.288 ;
    END
  END VSS
END mesh_port

END LIBRARY
