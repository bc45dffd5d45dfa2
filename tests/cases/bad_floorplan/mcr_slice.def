VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcr_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;

COMPONENTS 9 ;
- u_sg_way0.u_key.u_macro fakeram_256x64 + FIXED ( 5000 5000 ) N ;
- u_sg_way0.u_data.u_macro fakeram_256x64 + FIXED ( 30000 5000 ) N ;
- u_sg_way1.u_key.u_macro fakeram_256x64 + FIXED ( 5000 50000 ) N ;
- u_sg_way1.u_data.u_macro fakeram_256x64 + FIXED ( 30000 50000 ) FN ;
- u_star.u_entry.u_macro fakeram_256x64 + FIXED ( 55000 55000 ) N ;
- u_walker.u_oif_low.u_macro fakeram_256x64 + FIXED ( 80000 5000 ) E ;
- u_sg_table_copy fakeram_256x128 + FIXED ( 55000 5000 ) N ;
- u_hits.bit_reg SDFHx1_ASAP7_75t_L + PLACED ( 22000 6000 ) N ;
- u_jobs.count_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 60000 90000 ) N ;
END COMPONENTS

PINS 6 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M6 ( -16 -16 ) ( 16 16 ) + PLACED ( 0 50000 ) N ;
- req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M6 ( -16 -16 ) ( 16 16 ) + PLACED ( 50000 100000 ) N ;
- desc_valid + NET desc_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 50000 100000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M6 ( -16 -16 ) ( 16 16 ) + PLACED ( 0 20000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M6 ( -16 -16 ) ( 16 16 ) + PLACED ( 0 30000 ) N ;
- tbl_valid + NET tbl_valid + DIRECTION INPUT + USE SIGNAL ;
END PINS

NETS 4 ;
- clk ( PIN clk ) ( u_hits.bit_reg CLK ) ( u_jobs.count_reg CLK ) ;
- scan_in[0] ( PIN scan_in[0] ) ( u_hits.bit_reg SI ) ;
- req_valid ( PIN req_valid ) ( u_hits.bit_reg D ) ;
- desc_valid ( PIN desc_valid ) ( u_jobs.count_reg QN ) ;
END NETS

END DESIGN
