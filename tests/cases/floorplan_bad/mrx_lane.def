# ----------------------------------------------------------------------------
# mrx_lane.def : lane floorplan with lane_valid on the east edge
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mrx_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 88152 61020 ) ;
ROW ROW_0 asap7sc7p5t 864 1080 FS DO 1600 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 864 1350 N DO 1600 BY 1 STEP 54 0 ;
PINS 16 ;
    - clk_lane + NET clk_lane + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -48 ) ( 12 48 ) + PLACED ( 12 30012 ) N ;
    - rst_lane_n + NET rst_lane_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -48 ) ( 12 48 ) + PLACED ( 12 31020 ) N ;
    - lane_data[0] + NET lane_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -48 ) ( 12 48 ) + PLACED ( 12 2028 ) N ;
    - lane_valid + NET lane_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -48 ) ( 12 48 ) + PLACED ( 88140 29004 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -48 ) ( 12 48 ) + PLACED ( 88140 30012 ) N ;
    - psum_valid + NET psum_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -48 ) ( 12 48 ) + PLACED ( 88140 1212 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -48 ) ( 12 48 ) + PLACED ( 88140 58812 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -48 ) ( 12 48 ) + PLACED ( 88140 58620 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -48 ) ( 12 48 ) + PLACED ( 88140 57852 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -48 ) ( 12 48 ) + PLACED ( 88140 57660 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -48 ) ( 12 48 ) + PLACED ( 88140 57468 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -48 ) ( 12 48 ) + PLACED ( 88140 57276 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -48 ) ( 12 48 ) + PLACED ( 88140 57084 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -48 ) ( 12 48 ) + PLACED ( 88140 56892 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -48 ) ( 12 48 ) + PLACED ( 88140 56700 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -48 ) ( 12 48 ) + PLACED ( 88140 56508 ) N ;
END PINS
NETS 16 ;
    - clk_lane ( PIN clk_lane ) + USE SIGNAL ;
    - rst_lane_n ( PIN rst_lane_n ) + USE SIGNAL ;
    - lane_data[0] ( PIN lane_data[0] ) + USE SIGNAL ;
    - lane_valid ( PIN lane_valid ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) + USE SIGNAL ;
    - psum_valid ( PIN psum_valid ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) + USE SIGNAL ;
END NETS
END DESIGN
