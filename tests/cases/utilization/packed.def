# ----------------------------------------------------------------------------
# packed.def  Placed case at three quarters of its core
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN packed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 4320 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
- inverter_0 INVx1_ASAP7_75t_R + PLACED ( 2538 1080 ) N ;
- tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
- flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 1188 1350 ) FS ;
- inverter_1 INVx1_ASAP7_75t_R + PLACED ( 2538 1350 ) FS ;
- tap_2 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
- flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 1188 1620 ) N ;
- inverter_2 INVx1_ASAP7_75t_R + PLACED ( 2538 1620 ) N ;
- tap_3 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1890 ) FS ;
- flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 1188 1890 ) FS ;
- inverter_3 INVx1_ASAP7_75t_R + PLACED ( 2538 1890 ) FS ;
END COMPONENTS
END DESIGN
