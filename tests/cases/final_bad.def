VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vfe ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 40000 20000 ) ;

ROW ROW_0 asap7sc7p5t 1080 540 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 1080 19170 FS DO 700 BY 1 STEP 54 0 ;

COMPONENTS 4 ;
- u_flop_a SDFHx1_ASAP7_75t_SL + PLACED ( 5400 540 ) N ;
- u_flop_b SDFHx1_ASAP7_75t_SL + PLACED ( 10800 540 ) N ;
- u_inv INVx1_ASAP7_75t_SL + PLACED ( 16200 540 ) N ;
- u_buf BUFx2_ASAP7_75t_L + PLACED ( 21600 540 ) N ;
END COMPONENTS

PINS 4 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 10000 ) N ;
- host_req_ready + NET host_req_ready + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 5000 0 ) N ;
- host_req_valid + NET host_req_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 6000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -100 ) ( 12 0 ) + PLACED ( 20000 20000 ) N ;
END PINS

SPECIALNETS 2 ;
- VDD ( * VDD )
  + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 540 ) ( 38880 540 )
    NEW M5 1000 + SHAPE STRIPE ( 20000 540 ) ( 20000 19440 )
  + USE POWER ;
- VSS ( * VSS )
  + ROUTED M9 1600 + SHAPE STRIPE ( 10000 540 ) ( 10000 19440 )
  + USE GROUND ;
END SPECIALNETS

NETS 5 ;
- core_clk ( PIN core_clk ) ( u_flop_a CLK ) ;
- host_req_valid ( PIN host_req_valid ) ( u_inv A ) ;
- host_req_ready ( PIN host_req_ready ) ( u_buf Y ) ;
- scan_in[0] ( PIN scan_in[0] ) ( u_flop_a SI ) ;
- inverted ( u_inv Y ) ( u_buf A ) ( u_flop_a D ) ( u_flop_b D ) ;
END NETS

END DESIGN
