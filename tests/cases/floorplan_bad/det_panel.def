# ============================================================================
# det_panel.def : bad panel floorplan the check must reject
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN det_panel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 121824 142000 ) ;
ROW ROW_0 asap7sc7p5t 864 540 FS DO 2224 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_gram.u_mem fakeram_256x128 + FIXED ( 864 540 ) FN ;
    - u_mf0.u_mem fakeram_256x128 + FIXED ( 22000 540 ) N ;
    - u_mf1.u_mem fakeram_256x128 + FIXED ( 60000 540 ) E ;
    - u_ing0.u_mem fakeregfile_128x64 + FIXED ( 45522 106380 ) N ;
    - u_ing1.u_mem fakeregfile_128x64 + FIXED ( 50000 106380 ) N ;
    - u_reg SDFHx1_ASAP7_75t_R + PLACED ( 17800 540 ) FS ;
    - u_buf BUFx2_ASAP7_75t_SL + PLACED ( 30000 90000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 60924 96 ) N ;
    - clk_fe + NET clk_fe + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + PLACED ( 60900 141904 ) S ;
    - bc_in_valid + NET bc_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + PLACED ( 96 89292 ) E ;
    - bc_out_valid + NET bc_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + PLACED ( 121728 89484 ) W ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + PLACED ( 96 20012 ) E ;
END PINS
NETS 5 ;
    - clk_core ( PIN clk_core ) ( u_reg CLK ) ;
    - clk_fe ( PIN clk_fe ) ;
    - bc_in_valid ( PIN bc_in_valid ) ( u_buf A ) ;
    - bc_out_valid ( PIN bc_out_valid ) ( u_buf Y ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
END NETS
END DESIGN
