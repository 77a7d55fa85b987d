# ----------------------------------------------------------------------------
# wide_edge.def  channel of 11 um north of the upper row
# ----------------------------------------------------------------------------
# The die is 3 um taller, which leaves 11 um north of the upper row.
# expect: fail u_slice2 north 11.000 um
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mtu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 256000 153000 ) ;
COMPONENTS 20 ;
- u_drain_buffer.u_regfile_bank0_column0.u_macro fakeregfile_128x64 + FIXED ( 10000 40000 ) N ;
- u_drain_buffer.u_regfile_bank0_column1.u_macro fakeregfile_128x64 + FIXED ( 10000 90000 ) N ;
- u_slice0 mtu_slice + FIXED ( 40000 8000 ) N ;
- u_slice1 mtu_slice + FIXED ( 148000 8000 ) N ;
- u_slice2 mtu_slice + FIXED ( 40000 92000 ) FS ;
- u_slice3 mtu_slice + FIXED ( 148000 92000 ) FS ;
- u_hub_control.state_reg SDFHx1_ASAP7_75t_L + PLACED ( 25000 60000 ) N ;
- u_root.fill_reg SDFHx1_ASAP7_75t_L + PLACED ( 42000 75000 ) N ;
- u_leaf_a.turn_reg SDFHx1_ASAP7_75t_L + PLACED ( 60000 70000 ) N ;
- u_leaf_a.hold_reg_0 SDFHx1_ASAP7_75t_L + PLACED ( 80000 70000 ) N ;
- u_leaf_a.hold_reg_1 SDFHx1_ASAP7_75t_L + PLACED ( 100000 80000 ) N ;
- u_leaf_b.turn_reg SDFHx1_ASAP7_75t_L + PLACED ( 170000 70000 ) N ;
- u_leaf_b.hold_reg_0 SDFHx1_ASAP7_75t_L + PLACED ( 190000 70000 ) N ;
- u_leaf_b.hold_reg_1 SDFHx1_ASAP7_75t_L + PLACED ( 210000 80000 ) N ;
- u_leaf_b.hold_reg_2 SDFHx1_ASAP7_75t_L + PLACED ( 230000 80000 ) N ;
- input1 BUFx2_ASAP7_75t_L + PLACED ( 60000 3000 ) N ;
- input2 BUFx2_ASAP7_75t_L + PLACED ( 170000 3000 ) N ;
- repeater1 BUFx2_ASAP7_75t_L + PLACED ( 143000 30000 ) N ;
- repeater2 BUFx2_ASAP7_75t_L + PLACED ( 250000 120000 ) N ;
- output1 BUFx2_ASAP7_75t_L + PLACED ( 70000 145000 ) N ;
END COMPONENTS
END DESIGN
