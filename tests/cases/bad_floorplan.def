# ======================================================================
# bad_floorplan.def  Placed partition that breaks every floorplan target
# ======================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dcu_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1031 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 57510 FS DO 1031 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_data fakeram_256x64 + FIXED ( 2160 15000 ) N ;
    - u_fill fakeregfile_64x64 + FIXED ( 30000 20000 ) N ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 20000 30000 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 24000 30000 ) N ;
    - flop_c SDFHx1_ASAP7_75t_R + PLACED ( 19500 30000 ) N ;
    - near_sram INVx1_ASAP7_75t_R + PLACED ( 39000 25000 ) N ;
END COMPONENTS
PINS 7 ;
    - VDD_CL + NET VDD_CL + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 -27000 ) ( 60 27000 )
        + FIXED ( 30000 30000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10000 59958 ) N ;
    - core_req_valid + NET core_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20000 42 ) N ;
    - core_rsp_valid + NET core_rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 22000 59958 ) N ;
    - rtn_valid + NET rtn_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -42 ) ( 16 42 )
        + PLACED ( 30000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 40000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 42000 42 ) N ;
END PINS
NETS 6 ;
    - clk_core ( PIN clk_core ) ( flop_a CLK ) ( flop_b CLK ) ( flop_c CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) ;
    - chain_a ( flop_a QN ) ( flop_b SI ) ( flop_c D ) ;
    - core_rsp_valid ( flop_b QN ) ( PIN core_rsp_valid ) ( near_sram A ) ;
    - scan_out[0] ( near_sram Y ) ( PIN scan_out[0] ) ;
    - core_req_valid ( PIN core_req_valid ) ( flop_a D ) ( flop_b D ) ( flop_c SI ) ;
END NETS
END DESIGN
