# ----------------------------------------------------------------------------
# slvt_over_limit.def  36% SLVT once the taps are left out
# ----------------------------------------------------------------------------
# expect: fail
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mtu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 35 ;
    - cell_0 BUFx2_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - cell_1 BUFx2_ASAP7_75t_SL + PLACED ( 1540 1080 ) N ;
    - cell_2 BUFx2_ASAP7_75t_SL + PLACED ( 2080 1080 ) N ;
    - cell_3 BUFx2_ASAP7_75t_SL + PLACED ( 2620 1080 ) N ;
    - cell_4 BUFx2_ASAP7_75t_SL + PLACED ( 3160 1080 ) N ;
    - cell_5 NAND2xp5_ASAP7_75t_SL + PLACED ( 3700 1080 ) N ;
    - cell_6 NAND2xp5_ASAP7_75t_SL + PLACED ( 4240 1080 ) N ;
    - cell_7 NAND2xp5_ASAP7_75t_SL + PLACED ( 4780 1080 ) N ;
    - cell_8 NAND2xp5_ASAP7_75t_SL + PLACED ( 5320 1080 ) N ;
    - cell_9 NAND2xp5_ASAP7_75t_R + PLACED ( 5860 1080 ) N ;
    - cell_10 INVx1_ASAP7_75t_L + PLACED ( 6400 1080 ) N ;
    - cell_11 BUFx2_ASAP7_75t_R + PLACED ( 6940 1080 ) N ;
    - cell_12 SDFHx1_ASAP7_75t_L + PLACED ( 7480 1080 ) N ;
    - cell_13 NAND2xp5_ASAP7_75t_R + PLACED ( 8020 1080 ) N ;
    - cell_14 INVx1_ASAP7_75t_L + PLACED ( 8560 1080 ) N ;
    - cell_15 BUFx2_ASAP7_75t_R + PLACED ( 9100 1080 ) N ;
    - cell_16 SDFHx1_ASAP7_75t_L + PLACED ( 9640 1080 ) N ;
    - cell_17 NAND2xp5_ASAP7_75t_R + PLACED ( 10180 1080 ) N ;
    - cell_18 INVx1_ASAP7_75t_L + PLACED ( 10720 1080 ) N ;
    - cell_19 BUFx2_ASAP7_75t_R + PLACED ( 11260 1080 ) N ;
    - cell_20 SDFHx1_ASAP7_75t_L + PLACED ( 11800 1080 ) N ;
    - cell_21 NAND2xp5_ASAP7_75t_R + PLACED ( 12340 1080 ) N ;
    - cell_22 INVx1_ASAP7_75t_L + PLACED ( 12880 1080 ) N ;
    - cell_23 BUFx2_ASAP7_75t_R + PLACED ( 13420 1080 ) N ;
    - cell_24 SDFHx1_ASAP7_75t_L + PLACED ( 13960 1080 ) N ;
    - cell_25 TAPCELL_ASAP7_75t_L + PLACED ( 14500 1080 ) N ;
    - cell_26 TAPCELL_ASAP7_75t_L + PLACED ( 15040 1080 ) N ;
    - cell_27 TAPCELL_ASAP7_75t_L + PLACED ( 15580 1080 ) N ;
    - cell_28 TAPCELL_ASAP7_75t_L + PLACED ( 16120 1080 ) N ;
    - cell_29 TAPCELL_ASAP7_75t_L + PLACED ( 16660 1080 ) N ;
    - cell_30 TAPCELL_ASAP7_75t_L + PLACED ( 1000 2160 ) N ;
    - cell_31 TAPCELL_ASAP7_75t_L + PLACED ( 1540 2160 ) N ;
    - cell_32 TAPCELL_ASAP7_75t_L + PLACED ( 2080 2160 ) N ;
    - cell_33 TAPCELL_ASAP7_75t_L + PLACED ( 2620 2160 ) N ;
    - cell_34 TAPCELL_ASAP7_75t_L + PLACED ( 3160 2160 ) N ;
END COMPONENTS
END DESIGN
