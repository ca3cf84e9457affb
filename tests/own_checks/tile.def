VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kiosk_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 5400 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 55 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 55 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - first SDFHx1_ASAP7_75t_R + PLACED ( 1242 1080 ) N ;
    - second SDFHx1_ASAP7_75t_R + PLACED ( 1242 1350 ) FS ;
    - out_buffer BUFx2_ASAP7_75t_R + PLACED ( 2646 1350 ) FS ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -36 ) ( 12 0 )
        + PLACED ( 2700 5400 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -36 ) ( 12 0 )
        + PLACED ( 2172 5400 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -36 ) ( 12 0 )
        + PLACED ( 2364 5400 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -36 ) ( 12 0 )
        + PLACED ( 3036 5400 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( first CLK ) ( second CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( first SE ) ( second SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) + USE SIGNAL ;
    - chain_0 ( first QN ) ( second SI ) + USE SIGNAL ;
    - chain_1 ( second QN ) ( out_buffer A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( out_buffer Y ) + USE SIGNAL ;
END NETS
END DESIGN
