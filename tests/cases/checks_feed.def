VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN checks_feed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;

COMPONENTS 2 ;
- u_port_n mesh_port + FIXED ( 2000 2000 ) N ;
- u_port_w mesh_port + FIXED ( 20000 2000 ) FN ;
END COMPONENTS

SPECIALNETS 2 ;
- VDD
  + ROUTED M7 544 + SHAPE STRIPE ( 5000 1000 ) ( 5000 14000 )
    NEW M7 544 + SHAPE STRIPE ( 9800 1000 ) ( 9800 14000 )
    NEW M7 544 + SHAPE STRIPE ( 23500 1000 ) ( 23500 14000 )
    NEW M7 544 + SHAPE STRIPE ( 27800 1000 ) ( 27800 14000 )
  + USE POWER ;
- VSS
  + ROUTED M7 544 + SHAPE STRIPE ( 6000 1000 ) ( 6000 14000 )
    NEW M7 544 + SHAPE STRIPE ( 8800 1000 ) ( 8800 14000 )
    NEW M7 544 + SHAPE STRIPE ( 24000 1000 ) ( 24000 14000 )
    NEW M7 544 + SHAPE STRIPE ( 26800 1000 ) ( 26800 14000 )
  + USE GROUND ;
END SPECIALNETS

END DESIGN
