# Kept-pin case, base top with a few pins on each edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sru ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 462000 96000 ) ;
PINS 13 ;
    - regw_ready + NET regw_ready + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + PLACED ( 227676 95880 ) N ;
    - res_ready + NET res_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + PLACED ( 276924 95880 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + PLACED ( 224172 120 ) N ;
    - quad_valid + NET quad_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + PLACED ( 223404 120 ) N ;
    - tile0_ld_valid + NET tile0_ld_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + PLACED ( 49164 120 ) N ;
    - tile2_st_valid + NET tile2_st_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -120 ) ( 12 120 ) + PLACED ( 381948 120 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 42108 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 42204 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 120 53916 ) N ;
    - apb_pclk + NET apb_pclk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 461880 44076 ) N ;
    - apb_presetn + NET apb_presetn + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 461880 44172 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 461880 44268 ) N ;
    - apb_penable + NET apb_penable + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 461880 44364 ) N ;
END PINS
NETS 13 ;
    - regw_ready ( PIN regw_ready ) + USE SIGNAL ;
    - res_ready ( PIN res_ready ) + USE SIGNAL ;
    - clk ( PIN clk ) + USE SIGNAL ;
    - quad_valid ( PIN quad_valid ) + USE SIGNAL ;
    - tile0_ld_valid ( PIN tile0_ld_valid ) + USE SIGNAL ;
    - tile2_st_valid ( PIN tile2_st_valid ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) + USE SIGNAL ;
    - apb_pclk ( PIN apb_pclk ) + USE SIGNAL ;
    - apb_presetn ( PIN apb_presetn ) + USE SIGNAL ;
    - apb_psel ( PIN apb_psel ) + USE SIGNAL ;
    - apb_penable ( PIN apb_penable ) + USE SIGNAL ;
END NETS
END DESIGN
