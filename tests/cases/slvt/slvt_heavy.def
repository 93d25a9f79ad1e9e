# ----------------------------------------------------------------------------
# slvt_heavy.def  Placed case with half of its cells in SLVT
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 4320 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
- flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
- flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 1188 1350 ) FS ;
- nand_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 2538 1080 ) N ;
- nand_1 NAND2xp5_ASAP7_75t_SL
    + PLACED ( 2538 1350 ) FS ;
- fill_0 FILLER_ASAP7_75t_SL + PLACED ( 2754 1080 ) N ;
- fill_1 DECAPx1_ASAP7_75t_SL + PLACED ( 2754 1350 ) FS ;
END COMPONENTS
END DESIGN
