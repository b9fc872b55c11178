VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN apatite_hiz ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
COMPONENTS 9 ;
    - u_xor XOR2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_xor_wide XOR2x1_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - u_nor NOR3xp33_ASAP7_75t_L + PLACED ( 1296 0 ) N ;
    - u_buf_slvt BUFx2_ASAP7_75t_SL + PLACED ( 0 270 ) FS ;
    - u_buf_rvt BUFx2_ASAP7_75t_R + PLACED ( 324 270 ) FS ;
    - u_inv_rvt INVxp33_ASAP7_75t_R + PLACED ( 648 270 ) FS ;
    - u_inv_slvt INVxp33_ASAP7_75t_SL + PLACED ( 864 270 ) FS ;
    - u_nand3 NAND3xp33_ASAP7_75t_SL
      + PLACED ( 1296 270 ) FS ;
    - FILLER_1 FILLER_ASAP7_75t_SL + PLACED ( 1944 270 ) FS ;
END COMPONENTS
END DESIGN
