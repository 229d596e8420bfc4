# ----------------------------------------------------------------------
# layout_bad_top.def
# Top with one channel between slices too wide
# ----------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxdl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 114000 71000 ) ;

REGIONS 1 ;
    - station_row ( 5000 36000 ) ( 109000 44000 ) + TYPE FENCE ;
END REGIONS

COMPONENTS 9 ;
    - u_slice0 rxdl_slice + FIXED ( 5000 5000 ) N ;
    - u_slice1 rxdl_slice + FIXED ( 30000 5000 ) N ;
    - u_slice2 rxdl_slice + FIXED ( 64000 5000 ) N ;
    - u_slice3 rxdl_slice + FIXED ( 89000 5000 ) N ;
    - u_queue rxdl_queue + FIXED ( 5000 45000 ) N ;
    - g_station\[0\].u_sq_station.data_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 40000 ) N ;
    - g_station\[0\].u_sq_station.data_buf BUFx2_ASAP7_75t_R + PLACED ( 22000 40000 ) N ;
    - u_ring_node.count_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 110000 40000 ) N ;
    - hold7 BUFx2_ASAP7_75t_SL + PLACED ( 24000 40000 ) N ;
END COMPONENTS

END DESIGN
