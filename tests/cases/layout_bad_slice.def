# ----------------------------------------------------------------------
# layout_bad_slice.def
# Placed link slice with too many SLVT hold buffers
# ----------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxdl_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2700 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 50 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 50 BY 1 STEP 54 0 ;

COMPONENTS 15 ;
    - data_reg_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - data_reg_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - data_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - data_buf_1 BUFx2_ASAP7_75t_R + PLACED ( 270 270 ) FS ;
    - data_inv_0 INVx1_ASAP7_75t_R + PLACED ( 540 270 ) FS ;
    - data_inv_1 INVx1_ASAP7_75t_R + PLACED ( 702 270 ) FS ;
    - data_inv_2 INVx1_ASAP7_75t_R + PLACED ( 864 270 ) FS ;
    - data_inv_3 INVx1_ASAP7_75t_R + PLACED ( 1026 270 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_SL + PLACED ( 1188 270 ) FS ;
    - hold2 BUFx2_ASAP7_75t_SL + PLACED ( 1458 270 ) FS ;
    - hold3 BUFx2_ASAP7_75t_SL + PLACED ( 1728 270 ) FS ;
    - hold4 BUFx2_ASAP7_75t_SL + PLACED ( 1998 270 ) FS ;
    - hold5 BUFx2_ASAP7_75t_SL + PLACED ( 2268 270 ) FS ;
    - hold6 BUFx2_ASAP7_75t_SL + PLACED ( 2160 0 ) N ;
END COMPONENTS

END DESIGN
