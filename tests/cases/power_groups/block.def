# ----------------------------------------------------------------------------
# block.def  Placed case of one cell in each power group
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 4320 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
- _12_ INVx1_ASAP7_75t_R + PLACED ( 2538 1080 ) N ;
- input3 BUFx3_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
- hold7 BUFx2_ASAP7_75t_R + PLACED ( 1350 1350 ) FS ;
- clkbuf_0_clk BUFx4_ASAP7_75t_L + PLACED ( 1620 1350 ) FS ;
- rebuffer9 BUFx2_ASAP7_75t_R + PLACED ( 1998 1350 ) FS ;
END COMPONENTS
PINS 1 ;
- data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 3 ;
- data_in ( PIN data_in ) ( input3 A ) + USE SIGNAL ;
- data_buffered ( input3 Y ) ( hold7 A ) + USE SIGNAL ;
- data_held ( hold7 Y ) ( flop_0 D ) + USE SIGNAL ;
END NETS
END DESIGN
