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
VIAS 1 ;
    - VIA_M6_M5_gen + VIARULE M6_M5 + CUTSIZE 128 128 + LAYERS M5 V5 M6 + CUTSPACING 128 128 + ENCLOSURE 0 48 48 0 ;
END VIAS
COMPONENTS 5 ;
    - u_root BUFx24_ASAP7_75t_R + PLACED ( 2000 19440 ) N ;
    - u_tree_a BUFx12f_ASAP7_75t_R + PLACED ( 99000 21080 ) N ;
    - u_tree_b BUFx12f_ASAP7_75t_R + PLACED ( 163000 21080 ) N ;
    - u_leaf DFFHQNx1_ASAP7_75t_R + PLACED ( 170000 21080 ) N ;
    - u_core_buffer BUFx2_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
END COMPONENTS
NETS 3 ;
    - clk_trunk ( u_root Y ) ( u_tree_a A ) ( u_tree_b A ) + USE CLOCK
      + ROUTED M1 ( 4000 21600 ) VIA12
      NEW M2 ( 4000 21600 ) ( 4160 * ) VIA23
      NEW M3 ( 4160 21600 ) VIA34
      NEW M4 ( 4160 21600 ) VIA45
      NEW M5 ( 4160 21600 ) VIA56
      NEW M6 ( 4160 21600 ) ( 164000 * )
      NEW M6 ( 100000 21600 ) VIA56
      NEW M5 ( 100000 21600 ) ( * 21648 ) VIA45
      NEW M4 ( 100000 21648 ) ( 100084 * ) VIA34
      NEW M3 ( 100084 21648 ) VIA23
      NEW M2 ( 100084 21648 ) ( 100200 * ) VIA12
      NEW M6 ( 164000 21600 ) VIA_M6_M5_gen
      NEW M5 ( 164000 21600 ) VIA45
      NEW M4 ( 164000 21600 ) VIA34
      NEW M3 ( 164000 21600 ) VIA23
      NEW M2 ( 164000 21600 ) VIA12 ;
    - clk_leaf ( u_tree_b Y ) ( u_leaf CLK ) + USE CLOCK
      + ROUTED M2 ( 165000 22000 ) ( 171000 * ) ;
    - data_net ( u_core_buffer Y ) ( u_root A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1500 ) ( 1300 * ) ;
END NETS
END DESIGN
