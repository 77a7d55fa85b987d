# ----------------------------------------------------------------------------
# blocks.lef  slice outline for the channel cases
# ----------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO mtu_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 50 ;
  SYMMETRY X Y ;
END mtu_slice

END LIBRARY
