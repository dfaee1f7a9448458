VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vfe ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 60000 60000 ) ;

ROW ROW_0 asap7sc7p5t 1080 540 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 810 FS DO 1000 BY 1 STEP 54 0 ;

COMPONENTS 4 ;
- u_desc fakeram_256x64 + FIXED ( 2160 5400 ) N ;
- u_attr_wr fakeram_256x64 + FIXED ( 12160 5400 ) N ;
- u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 540 ) N ;
- u_inv INVx1_ASAP7_75t_L + PLACED ( 10800 540 ) N ;
END COMPONENTS

PINS 3 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 30000 ) N ;
- host_req_valid + NET host_req_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 30000 0 ) N ;
- host_req_ready + NET host_req_ready + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 31000 0 ) N ;
END PINS

NETS 4 ;
- core_clk ( PIN core_clk ) ( u_flop CLK ) ;
- host_req_valid ( PIN host_req_valid ) ( u_flop D ) ;
- stored ( u_flop QN ) ( u_inv A ) ;
- host_req_ready ( PIN host_req_ready ) ( u_inv Y ) ;
END NETS

END DESIGN
