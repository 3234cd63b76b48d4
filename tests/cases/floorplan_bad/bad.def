# Bad input for the floorplan check: every check on it fails, and only the settings checks pass.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN iue ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 3000 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_cell INVx1_ASAP7_75t_R + PLACED ( 180000 180000 ) N ;
    - u_hbank\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 1080 100000 ) N ;
    - u_hbank\[1\].u_sram.u_macro fakeram_256x128 + FIXED ( 10000 110000 ) FN ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 0 100000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 50000 0 ) N ;
END PINS
NETS 1 ;
    - n1 ( u_cell Y ) + USE SIGNAL
      + ROUTED M2 ( 179000 190000 ) ( 185000 * )
      NEW M8 ( 10000 10000 ) ( 10000 20000 ) ;
END NETS
END DESIGN
