# ----------------------------------------------------------------------
# floorplan_bad.lef
# Partition outlines for the floorplan check's failing case
# ----------------------------------------------------------------------

VERSION 5.8 ;

SITE coresite
  CLASS CORE ;
  SIZE 0.054 BY 0.270 ;
END coresite

MACRO rxdl_slice
  CLASS BLOCK ;
  SIZE 60.000 BY 100.000 ;
END rxdl_slice

MACRO rxdl_queue
  CLASS BLOCK ;
  SIZE 290.000 BY 40.000 ;
END rxdl_queue

MACRO fakeregfile_64x64
  CLASS BLOCK ;
  SIZE 8.360 BY 28.000 ;
END fakeregfile_64x64

MACRO DFFHQNx1
  CLASS CORE ;
  SIZE 1.080 BY 0.270 ;
END DFFHQNx1

END LIBRARY
