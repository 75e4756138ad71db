# ----------------------------------------------------------------------------
# mrx_lane.lef : lane outline for the final-layout bad case
# ----------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO mrx_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10 BY 8 ;
  SYMMETRY X Y ;
END mrx_lane

END LIBRARY
