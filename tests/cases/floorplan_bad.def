# ----------------------------------------------------------------------
# floorplan_bad.def
# Top floorplan that breaks the channel, keep-out, side and layer rules
# ----------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxdl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 200000 ) ;

ROW ROW_0 coresite 0 0 N DO 5555 BY 1 STEP 54 0 ;
ROW ROW_1 coresite 0 270 FS DO 5555 BY 1 STEP 54 0 ;
ROW ROW_2 coresite 0 50220 N DO 5555 BY 1 STEP 54 0 ;

COMPONENTS 5 ;
    - u_slice0 rxdl_slice + FIXED ( 5000 6000 ) N ;
    - u_slice1 rxdl_slice + FIXED ( 75000 6000 ) N ;
    - u_slice2 rxdl_slice + FIXED ( 155000 6000 ) N ;
    - u_slice3 rxdl_slice + FIXED ( 225000 6000 ) N ;
    - u_queue rxdl_queue + FIXED ( 5000 150000 ) N ;
END COMPONENTS

PINS 4 ;
    - pcs0_valid + NET pcs0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 300 )
        + PLACED ( 30000 0 ) N ;
    - fab0_valid + NET fab0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 300 )
        + PLACED ( 40000 0 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -300 -20 ) ( 0 20 )
        + PLACED ( 300000 100000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 300 )
        + PLACED ( 145000 0 ) N ;
END PINS

END DESIGN
