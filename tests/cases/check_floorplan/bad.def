# ----------------------------------------------------------------------------
# bad.def  Placed case that breaks each floorplan rule
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 24000 48000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 160 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - spare_buffer BUFx2_ASAP7_75t_R + PLACED ( 8100 1620 ) N ;
    - table_ram fakeram7_256x32 + FIXED ( 14000 3000 ) FS ;
END COMPONENTS
BLOCKAGES 1 ;
    - PLACEMENT
      RECT ( 7560 1080 ) ( 9720 2160 ) ;
END BLOCKAGES
PINS 8 ;
    - clk_a + NET clk_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 36 )
        + PLACED ( 2000 0 ) N ;
    - clk_b + NET clk_b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 36 )
        + PLACED ( 9000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 36 )
        + PLACED ( 5000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 36 )
        + PLACED ( 6000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 36 )
        + PLACED ( 7000 0 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 64 )
        + PLACED ( 5000 48000 ) S ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 0 ) ( 9 36 )
        + PLACED ( 0 20000 ) E ;
    - data_spare + NET data_spare + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 36 )
        + PLACED ( 8000 48000 ) S ;
END PINS
NETS 10 ;
    - clk_a ( PIN clk_a ) ( flop_0 CLK ) ( flop_1 CLK ) + USE SIGNAL ;
    - clk_b ( PIN clk_b ) ( flop_2 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop_0 SE ) ( flop_1 SE ) ( flop_2 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_0 SI ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( flop_0 D ) ( spare_buffer A ) + USE SIGNAL ;
    - chain_0 ( flop_0 QN ) ( flop_1 SI ) ( flop_1 D ) + USE SIGNAL ;
    - chain_1 ( flop_1 QN ) ( flop_2 SI ) ( flop_2 D ) + USE SIGNAL ;
    - scan_out[0] ( flop_2 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - data_out ( PIN data_out ) ( spare_buffer Y ) + USE SIGNAL ;
    - data_spare ( PIN data_spare ) + USE SIGNAL ;
END NETS
END DESIGN
