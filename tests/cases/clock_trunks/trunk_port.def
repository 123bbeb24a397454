VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ncd ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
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
