VERSION 5.8 ;
DESIGN kiosk_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 5400 ) ;
COMPONENTS 1 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1350 ) FS ;
END COMPONENTS
END DESIGN
