# ----------------------------------------------------------------------
# layout_bad.lef
# Partition outlines of the small layout cases
# ----------------------------------------------------------------------

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rxdl_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20.0 BY 30.0 ;
END rxdl_slice

MACRO rxdl_queue
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 104.0 BY 20.0 ;
END rxdl_queue

END LIBRARY
