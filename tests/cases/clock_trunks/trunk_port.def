VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ncd ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
TRACKS X 36 DO 1389 STEP 144 LAYER M1 ;
TRACKS Y 36 DO 1389 STEP 144 LAYER M1 ;
TRACKS X 36 DO 1389 STEP 144 LAYER M2 ;
TRACKS Y 180 DO 186 STEP 1080 LAYER M2 ;
TRACKS Y 324 DO 185 STEP 1080 LAYER M2 ;
TRACKS Y 468 DO 185 STEP 1080 LAYER M2 ;
TRACKS Y 612 DO 185 STEP 1080 LAYER M2 ;
TRACKS Y 756 DO 185 STEP 1080 LAYER M2 ;
TRACKS Y 900 DO 185 STEP 1080 LAYER M2 ;
TRACKS Y 1080 DO 185 STEP 1080 LAYER M2 ;
TRACKS X 36 DO 1389 STEP 144 LAYER M3 ;
TRACKS Y 36 DO 1389 STEP 144 LAYER M3 ;
TRACKS X 36 DO 1389 STEP 144 LAYER M4 ;
TRACKS Y 48 DO 1042 STEP 192 LAYER M4 ;
TRACKS X 48 DO 1042 STEP 192 LAYER M5 ;
TRACKS Y 48 DO 1042 STEP 192 LAYER M5 ;
TRACKS X 48 DO 1042 STEP 192 LAYER M6 ;
TRACKS Y 64 DO 782 STEP 256 LAYER M6 ;
TRACKS X 64 DO 782 STEP 256 LAYER M7 ;
TRACKS Y 64 DO 782 STEP 256 LAYER M7 ;
COMPONENTS 1 ;
    - u_root BUFx24_ASAP7_75t_R + PLACED ( 39000 21080 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -72 -72 ) ( 72 72 )
        + PLACED ( 72 21600 ) E ;
END PINS
NETS 1 ;
    - core_clk ( PIN core_clk ) ( u_root A ) + USE CLOCK
      + ROUTED M4 ( 72 21600 ) ( 8000 * ) VIA45
      NEW M5 ( 8000 21600 ) VIA56
      NEW M6 ( 8000 21600 ) ( 40000 * ) VIA56
      NEW M5 ( 40000 21600 ) VIA45
      NEW M4 ( 40000 21600 ) VIA34
      NEW M3 ( 40000 21600 ) VIA23
      NEW M2 ( 40000 21600 ) VIA12
      NEW M1 ( 40000 21600 ) ( * 21312 ) ;
END NETS
END DESIGN
