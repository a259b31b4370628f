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

PINS 9 ;
- link_e_out_data[0] + NET link_e_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 339900 150012 ) N ;
- link_w_in_data[0] + NET link_w_in_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 100 150012 ) N ;
- link_e_in_data[0] + NET link_e_in_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M6 ( -100 -16 ) ( 100 16 ) + FIXED ( 339900 150016 ) N ;
- link_w_out_data[0] + NET link_w_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M6 ( -100 -16 ) ( 100 16 ) + FIXED ( 100 150016 ) N ;
- link_n_out_data[0] + NET link_n_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M3 ( -9 -100 ) ( 9 100 ) + FIXED ( 150009 199900 ) N ;
- link_n_out_data[1] + NET link_n_out_data[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M3 ( -9 -100 ) ( 9 100 ) + FIXED ( 150297 199900 ) N ;
- link_s_in_data[0] + NET link_s_in_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M3 ( -9 -100 ) ( 9 100 ) + FIXED ( 150297 100 ) N ;
- link_s_in_data[1] + NET link_s_in_data[1] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M3 ( -9 -100 ) ( 9 100 ) + FIXED ( 150009 100 ) N ;
- link_n_in_data[0] + NET link_n_in_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 150009 199900 ) N ;
END PINS

NETS 9 ;
- link_e_out_data[0] ( PIN link_e_out_data[0] ) ;
- link_w_in_data[0] ( PIN link_w_in_data[0] ) ;
- link_e_in_data[0] ( PIN link_e_in_data[0] ) ;
- link_w_out_data[0] ( PIN link_w_out_data[0] ) ;
- link_n_out_data[0] ( PIN link_n_out_data[0] ) ;
- link_n_out_data[1] ( PIN link_n_out_data[1] ) ;
- link_s_in_data[0] ( PIN link_s_in_data[0] ) ;
- link_s_in_data[1] ( PIN link_s_in_data[1] ) ;
- link_n_in_data[0] ( PIN link_n_in_data[0] ) ;
END NETS

END DESIGN
