VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vfe ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 282420 141210 ) ;

ROW ROW_0 asap7sc7p5t 2160 1080 N DO 5150 BY 1 STEP 54 0 ;
ROW ROW_514 asap7sc7p5t 2160 139860 FS DO 5150 BY 1 STEP 54 0 ;

PINS 9 ;
    - host_req_valid + NET host_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 7980 96 ) N ;
    - host_req_ready + NET host_req_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 8364 96 ) N ;
    - host_req_header[0] + NET host_req_header[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 8748 96 ) N ;
    - host_req_header[1] + NET host_req_header[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 9132 96 ) N ;
    - host_req_data[2] + NET host_req_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 58668 96 ) N ;
    - host_req_data[3] + NET host_req_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 59436 96 ) N ;
    - host_req_data[4] + NET host_req_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 59052 96 ) N ;
    - host_req_data[5] + NET host_req_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 59820 96 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + FIXED ( 96 49884 ) N ;
END PINS

NETS 9 ;
    - host_req_valid ( PIN host_req_valid ) + USE SIGNAL ;
    - host_req_ready ( PIN host_req_ready ) + USE SIGNAL ;
    - host_req_header[0] ( PIN host_req_header[0] ) + USE SIGNAL ;
    - host_req_header[1] ( PIN host_req_header[1] ) + USE SIGNAL ;
    - host_req_data[2] ( PIN host_req_data[2] ) + USE SIGNAL ;
    - host_req_data[3] ( PIN host_req_data[3] ) + USE SIGNAL ;
    - host_req_data[4] ( PIN host_req_data[4] ) + USE SIGNAL ;
    - host_req_data[5] ( PIN host_req_data[5] ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) + USE SIGNAL ;
END NETS

END DESIGN
