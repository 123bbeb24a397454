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
COMPONENTS 5 ;
    - u_root BUFx24_ASAP7_75t_R + PLACED ( 3000 21080 ) N ;
    - u_gate ICGx2_ASAP7_75t_R + PLACED ( 5000 21080 ) N ;
    - u_tree_a BUFx12f_ASAP7_75t_R + PLACED ( 99000 41080 ) N ;
    - u_tree_b BUFx12f_ASAP7_75t_R + PLACED ( 163000 21080 ) N ;
    - u_tree_c BUFx12f_ASAP7_75t_R + PLACED ( 163000 41080 ) N ;
END COMPONENTS
NETS 2 ;
    - clk_pair ( u_root Y ) ( u_gate CLK ) ( u_tree_b A ) + USE CLOCK
      + ROUTED M1 ( 4000 21600 ) VIA12
      NEW M2 ( 4000 21600 ) ( 4300 * )
      NEW M2 ( 4300 21600 ) VIA12
      NEW M2 ( 4100 21600 ) VIA23
      NEW M3 ( 4100 21600 ) VIA34
      NEW M4 ( 4100 21600 ) VIA45
      NEW M5 ( 4100 21600 ) VIA56
      NEW M6 ( 4100 21600 ) ( 164000 * ) VIA56
      NEW M5 ( 164000 21600 ) VIA45
      NEW M4 ( 164000 21600 ) VIA34
      NEW M3 ( 164000 21600 ) VIA23
      NEW M2 ( 164000 21600 ) VIA12 ;
    - clk_step_down ( u_tree_a Y ) ( u_tree_c A ) + USE CLOCK
      + ROUTED M1 ( 100000 41600 ) VIA12
      NEW M2 ( 100000 41600 ) ( 100100 * ) VIA23
      NEW M3 ( 100100 41600 ) VIA34
      NEW M4 ( 100100 41600 ) ( 100200 * )
      NEW M3 ( 100200 41600 ) VIA34
      NEW M3 ( 100200 41600 ) ( * 41800 ) VIA34
      NEW M4 ( 100200 41800 ) VIA45
      NEW M5 ( 100200 41800 ) VIA56
      NEW M6 ( 100200 41800 ) ( 164000 * ) VIA56
      NEW M5 ( 164000 41800 ) VIA45
      NEW M4 ( 164000 41800 ) VIA34
      NEW M3 ( 164000 41800 ) VIA23
      NEW M2 ( 164000 41800 ) VIA12 ;
END NETS
END DESIGN
