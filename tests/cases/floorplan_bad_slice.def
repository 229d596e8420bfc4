# ----------------------------------------------------------------------
# floorplan_bad_slice.def
# Slice floorplan with turned and unpaired macros and low utilization
# ----------------------------------------------------------------------

VERSION 5.8 ;
DESIGN rxdl_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 100000 ) ;

ROW ROW_0 coresite 0 0 N DO 1111 BY 1 STEP 54 0 ;

COMPONENTS 4 ;
    - u_hold_buffer/ram0 fakeregfile_64x64 + FIXED ( 10000 40000 ) N ;
    - u_hold_buffer/ram1 fakeregfile_64x64 + FIXED ( 25000 40000 ) N ;
    - u_hold_buffer/ram2 fakeregfile_64x64 + FIXED ( 40000 40000 ) R90 ;
    - u_pcs_rx/valid_q_reg DFFHQNx1 + PLACED ( 1000 0 ) N ;
END COMPONENTS

PINS 2 ;
    - pcs_valid + NET pcs_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 300 )
        + PLACED ( 30000 0 ) N ;
    - sq_valid + NET sq_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -300 -16 ) ( 0 16 )
        + PLACED ( 60000 50000 ) N ;
END PINS

END DESIGN
