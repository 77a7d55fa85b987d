# ----------------------------------------------------------------------------
# high_start.def  cells at 64% of the core
# ----------------------------------------------------------------------------
# One scan flop more than the good case uses 256 of 400 sites.
# expect: fail starting 0.6400, target 0.58
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mtu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 26 ;
- tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 0 270 ) FS ;
- tap_2 TAPCELL_ASAP7_75t_L + PLACED ( 0 540 ) N ;
- tap_3 TAPCELL_ASAP7_75t_L + PLACED ( 0 810 ) FS ;
- flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 108 0 ) N ;
- flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 108 270 ) FS ;
- flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 108 540 ) N ;
- flop_3 SDFHx1_ASAP7_75t_L + PLACED ( 108 810 ) FS ;
- flop_4 SDFHx1_ASAP7_75t_L + PLACED ( 1458 0 ) N ;
- flop_5 SDFHx1_ASAP7_75t_L + PLACED ( 1458 270 ) FS ;
- flop_6 SDFHx1_ASAP7_75t_L + PLACED ( 1458 540 ) N ;
- flop_7 SDFHx1_ASAP7_75t_L + PLACED ( 1458 810 ) FS ;
- flop_8 SDFHx1_ASAP7_75t_L + PLACED ( 2808 0 ) N ;
- buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
- buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 3000 270 ) FS ;
- buffer_2 BUFx2_ASAP7_75t_L + PLACED ( 3000 540 ) N ;
- buffer_3 BUFx2_ASAP7_75t_L + PLACED ( 3000 810 ) FS ;
- inverter_0 INVx1_ASAP7_75t_L + PLACED ( 3300 0 ) N ;
- decap_0 DECAPx10_ASAP7_75t_L + PLACED ( 3500 0 ) N ;
- filler_0 FILLERxp5_ASAP7_75t_L + PLACED ( 5346 0 ) N ;
- decap_1 DECAPx10_ASAP7_75t_L + PLACED ( 3500 270 ) FS ;
- filler_1 FILLERxp5_ASAP7_75t_L + PLACED ( 5346 270 ) FS ;
- decap_2 DECAPx10_ASAP7_75t_L + PLACED ( 3500 540 ) N ;
- filler_2 FILLERxp5_ASAP7_75t_L + PLACED ( 5346 540 ) N ;
- decap_3 DECAPx10_ASAP7_75t_L + PLACED ( 3500 810 ) FS ;
- filler_3 FILLERxp5_ASAP7_75t_L + PLACED ( 5346 810 ) FS ;
END COMPONENTS
END DESIGN
