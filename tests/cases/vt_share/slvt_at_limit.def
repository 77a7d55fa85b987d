# ----------------------------------------------------------------------------
# slvt_at_limit.def  32% SLVT, the highest share allowed
# ----------------------------------------------------------------------------
# expect: pass
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mtu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 28 ;
    - cell_0 BUFx2_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - cell_1 BUFx2_ASAP7_75t_SL + PLACED ( 1540 1080 ) N ;
    - cell_2 BUFx2_ASAP7_75t_SL + PLACED ( 2080 1080 ) N ;
    - cell_3 BUFx2_ASAP7_75t_SL + PLACED ( 2620 1080 ) N ;
    - cell_4 INVx1_ASAP7_75t_SL + PLACED ( 3160 1080 ) N ;
    - cell_5 INVx1_ASAP7_75t_SL + PLACED ( 3700 1080 ) N ;
    - cell_6 INVx1_ASAP7_75t_SL + PLACED ( 4240 1080 ) N ;
    - cell_7 INVx1_ASAP7_75t_SL + PLACED ( 4780 1080 ) N ;
    - cell_8 NAND2xp5_ASAP7_75t_R + PLACED ( 5320 1080 ) N ;
    - cell_9 INVx1_ASAP7_75t_L + PLACED ( 5860 1080 ) N ;
    - cell_10 BUFx2_ASAP7_75t_R + PLACED ( 6400 1080 ) N ;
    - cell_11 SDFHx1_ASAP7_75t_L + PLACED ( 6940 1080 ) N ;
    - cell_12 NAND2xp5_ASAP7_75t_R + PLACED ( 7480 1080 ) N ;
    - cell_13 INVx1_ASAP7_75t_L + PLACED ( 8020 1080 ) N ;
    - cell_14 BUFx2_ASAP7_75t_R + PLACED ( 8560 1080 ) N ;
    - cell_15 SDFHx1_ASAP7_75t_L + PLACED ( 9100 1080 ) N ;
    - cell_16 NAND2xp5_ASAP7_75t_R + PLACED ( 9640 1080 ) N ;
    - cell_17 INVx1_ASAP7_75t_L + PLACED ( 10180 1080 ) N ;
    - cell_18 BUFx2_ASAP7_75t_R + PLACED ( 10720 1080 ) N ;
    - cell_19 SDFHx1_ASAP7_75t_L + PLACED ( 11260 1080 ) N ;
    - cell_20 NAND2xp5_ASAP7_75t_R + PLACED ( 11800 1080 ) N ;
    - cell_21 INVx1_ASAP7_75t_L + PLACED ( 12340 1080 ) N ;
    - cell_22 BUFx2_ASAP7_75t_R + PLACED ( 12880 1080 ) N ;
    - cell_23 SDFHx1_ASAP7_75t_L + PLACED ( 13420 1080 ) N ;
    - cell_24 NAND2xp5_ASAP7_75t_R + PLACED ( 13960 1080 ) N ;
    - cell_25 TAPCELL_ASAP7_75t_L + PLACED ( 14500 1080 ) N ;
    - cell_26 TAPCELL_ASAP7_75t_L + PLACED ( 15040 1080 ) N ;
    - cell_27 TAPCELL_ASAP7_75t_L + PLACED ( 15580 1080 ) N ;
END COMPONENTS
END DESIGN
