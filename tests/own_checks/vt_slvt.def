VERSION 5.8 ;
DESIGN kiosk_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 5400 ) ;
COMPONENTS 2 ;
    - u_sum INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_carry NAND2x1_ASAP7_75t_SL + PLACED ( 1350 1080 ) N ;
END COMPONENTS
END DESIGN
