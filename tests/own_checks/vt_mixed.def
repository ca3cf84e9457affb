VERSION 5.8 ;
DESIGN kiosk_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 5400 ) ;
COMPONENTS 6 ;
    - u_sum INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_carry NAND2x1_ASAP7_75t_L + PLACED ( 1350 1080 ) N ;
    - u_held BUFx2_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
    - u_fast INVx2_ASAP7_75t_SL + PLACED ( 1890 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_SL + FIXED ( 1080 1350 ) FS ;
    - FILLER_0 DECAPx2_ASAP7_75t_SL + PLACED ( 1350 1350 ) FS ;
END COMPONENTS
END DESIGN
