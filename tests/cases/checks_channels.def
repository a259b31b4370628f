VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN checks_channels ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 340000 200000 ) ;

COMPONENTS 11 ;
- u_port_w mesh_port + FIXED ( 0 100000 ) N ;
- u_port_n mesh_port + FIXED ( 116000 100000 ) N ;
- u_port_e mesh_port + FIXED ( 232000 100000 ) N ;
- u_port_s mesh_port + FIXED ( 116000 0 ) N ;
- u_sram_low fakeregfile_64x64 + FIXED ( 220000 20000 ) N ;
- u_sram_high fakeregfile_64x64 + FIXED ( 218000 110000 ) N ;
- u_slvt_0 INVx1_ASAP7_75t_SL + PLACED ( 20000 20000 ) N ;
- u_slvt_1 INVx1_ASAP7_75t_SL + PLACED ( 20000 20270 ) FS ;
- u_rvt_0 INVx1_ASAP7_75t_R + PLACED ( 20000 20540 ) N ;
- u_tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 20000 20810 ) FS ;
- u_tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 20000 21080 ) N ;
END COMPONENTS

END DESIGN
