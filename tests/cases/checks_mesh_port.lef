VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO mesh_port
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN mesh_port 0 0 ;
  SIZE 96.000 BY 96.000 ;
  SYMMETRY X Y ;
END mesh_port

END LIBRARY
