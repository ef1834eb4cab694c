VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN str_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2160 ) ;
COMPONENTS 17 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 270 ) FS ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_R + PLACED ( 5454 0 ) N ;
    - FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 5508 270 ) FS ;
    - DECAP_0 DECAPx2_ASAP7_75t_R + PLACED ( 6000 270 ) FS ;
    - DECAP_1 DECAPx4_ASAP7_75t_R + PLACED ( 6300 0 ) N ;
    - u_sum\[0\] XOR2x2_ASAP7_75t_SL + PLACED ( 216 0 ) N ;
    - u_sum\[1\] XOR2x2_ASAP7_75t_SL + PLACED ( 864 0 ) N ;
    - u_carry MAJx2_ASAP7_75t_SL
      + PLACED ( 1512 0 ) N ;
    - u_inv INVx1_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
    - u_buf BUFx2_ASAP7_75t_L + PLACED ( 2376 0 ) N ;
    - u_and AND2x2_ASAP7_75t_L + PLACED ( 2700 0 ) N ;
    - u_or OR2x2_ASAP7_75t_L + PLACED ( 3024 0 ) N ;
    - u_flop\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 216 270 ) FS ;
    - u_flop\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 1728 270 ) FS ;
    - u_gate ICGx1_ASAP7_75t_L + PLACED ( 3240 270 ) FS ;
END COMPONENTS
END DESIGN
