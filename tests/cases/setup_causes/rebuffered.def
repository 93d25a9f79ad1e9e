# ----------------------------------------------------------------------------
# rebuffered.def  One sized gate and a repair buffer without driver
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rebuffered ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 4320 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
- flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
- flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2376 1080 ) N ;
- _5_ INVx2_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
- rebuffer3 BUFx2_ASAP7_75t_R + PLACED ( 1620 1350 ) FS ;
- rebuffer4 BUFx2_ASAP7_75t_R + PLACED ( 2376 1350 ) FS ;
END COMPONENTS
PINS 2 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 0 2160 ) N ;
- data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 4320 1350 ) N ;
END PINS
NETS 6 ;
- clk ( PIN clk ) ( flop_0 CLK ) ( flop_1 CLK ) + USE SIGNAL ;
- state ( flop_0 QN ) ( _5_ A ) + USE SIGNAL ;
- state_n ( _5_ Y ) ( rebuffer3 A ) + USE SIGNAL ;
- state_far ( rebuffer3 Y ) ( flop_0 D ) ( flop_1 D ) + USE SIGNAL ;
- data_out ( flop_1 QN ) ( PIN data_out ) + USE SIGNAL ;
- spare_out ( rebuffer4 Y ) + USE SIGNAL ;
END NETS
END DESIGN
