# ----------------------------------------------------------------------------
# held.def  Two flops behind four hold buffers, one unloaded
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN held ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 4320 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
- flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 2376 1080 ) N ;
- hold1 BUFx2_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
- hold2 BUFx2_ASAP7_75t_R + PLACED ( 1350 1350 ) FS ;
- hold3 BUFx2_ASAP7_75t_R + PLACED ( 1998 1350 ) FS ;
- hold4 BUFx2_ASAP7_75t_R + PLACED ( 2376 1350 ) FS ;
END COMPONENTS
PINS 5 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 0 2160 ) N ;
- data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 0 1350 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 0 2700 ) N ;
- scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 0 3240 ) N ;
- data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 4320 1350 ) N ;
END PINS
NETS 9 ;
- clk ( PIN clk ) ( flop_0 CLK ) ( flop_1 CLK ) + USE SIGNAL ;
- data_in ( PIN data_in ) ( hold1 A ) ( hold4 A ) + USE SIGNAL ;
- data_held ( hold1 Y ) ( hold2 A ) + USE SIGNAL ;
- data_late ( hold2 Y ) ( flop_0 D ) ( flop_1 D ) + USE SIGNAL ;
- scan_en ( PIN scan_en ) ( flop_0 SE ) ( flop_1 SE ) + USE SIGNAL ;
- scan_in ( PIN scan_in ) ( flop_0 SI ) + USE SIGNAL ;
- scan_hop ( flop_0 QN ) ( hold3 A ) + USE SIGNAL ;
- scan_held ( hold3 Y ) ( flop_1 SI ) + USE SIGNAL ;
- data_out ( flop_1 QN ) ( PIN data_out ) + USE SIGNAL ;
END NETS
END DESIGN
