# expect: fail
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;

COMPONENTS 14 ;
- u_root BUFx12f_ASAP7_75t_L + PLACED ( 19440 35100 ) N ;
- u_branch_0 BUFx12f_ASAP7_75t_L + PLACED ( 9720 20250 ) N ;
- u_branch_1 BUFx12f_ASAP7_75t_L + PLACED ( 29160 20250 ) N ;
- u_leaf_0 BUFx4f_ASAP7_75t_L + PLACED ( 9720 10260 ) N ;
- u_leaf_1 BUFx4f_ASAP7_75t_L + PLACED ( 9720 29970 ) N ;
- u_leaf_2 BUFx4f_ASAP7_75t_L + PLACED ( 29160 10260 ) N ;
- u_gate ICGx1_ASAP7_75t_L + PLACED ( 29160 29970 ) N ;
- u_flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 10260 ) N ;
- u_flop_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 5400 29970 ) N ;
- u_flop_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 24840 10260 ) N ;
- u_flop_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 24840 29970 ) N ;
- u_flop_4 DFFHQNx1_ASAP7_75t_L + PLACED ( 14040 10260 ) N ;
- u_flop_5 DFFHQNx1_ASAP7_75t_L + PLACED ( 14040 29970 ) N ;
- u_flop_6 DFFHQNx1_ASAP7_75t_L + PLACED ( 33480 29970 ) N ;
END COMPONENTS

PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + PORT
    + LAYER M5 ( -12 0 ) ( 12 48 )
    + PLACED ( 19452 39952 ) N ;
END PINS

NETS 9 ;
- clk ( PIN clk ) ( u_root A ) + USE CLOCK
  + ROUTED M5 ( 19452 39952 ) ( * 35235 )
  NEW M4 ( 19452 35235 ) ( 19560 * ) ;
- clk_root ( u_root Y ) ( u_branch_0 A ) ( u_branch_1 A ) + USE CLOCK ;
- clk_branch_0 ( u_branch_0 Y ) ( u_leaf_0 A ) ( u_leaf_1 A ) + USE CLOCK
  + ROUTED M3 ( 10080 10395 ) ( * 30105 ) ;
- clk_branch_1 ( u_branch_1 Y ) ( u_leaf_2 A ) ( u_gate CLK ) + USE CLOCK
  + ROUTED M3 ( 29520 10395 ) ( * 30105 ) ;
- clk_leaf_0 ( u_leaf_0 Y ) ( u_flop_0 CLK ) ( u_flop_4 CLK ) + USE CLOCK
  + ROUTED M2 ( 5508 10395 ) ( 14148 * ) ;
- clk_leaf_1 ( u_leaf_1 Y ) ( u_flop_1 CLK ) ( u_flop_5 CLK ) + USE CLOCK
  + ROUTED M2 ( 5508 30105 ) ( 14148 * ) ;
- clk_leaf_2 ( u_leaf_2 Y ) ( u_flop_2 CLK ) + USE CLOCK
  + ROUTED M2 ( 24948 10395 ) ( 29520 * ) ;
- clk_gated ( u_gate GCLK ) ( u_flop_3 CLK ) ( u_flop_6 CLK ) + USE CLOCK
  + ROUTED M2 ( 24948 30105 ) ( 33588 * ) ;
- enable ( u_gate ENA ) ( u_gate SE ) ;
END NETS

END DESIGN
