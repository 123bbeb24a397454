VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ncd ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 5 ;
    - u_root BUFx24_ASAP7_75t_R + PLACED ( 3000 21080 ) N ;
    - u_gate ICGx2_ASAP7_75t_R + PLACED ( 5000 21080 ) N ;
    - u_tree_a BUFx12f_ASAP7_75t_R + PLACED ( 99000 41080 ) N ;
    - u_tree_b BUFx12f_ASAP7_75t_R + PLACED ( 163000 21080 ) N ;
    - u_tree_c BUFx12f_ASAP7_75t_R + PLACED ( 163000 41080 ) N ;
END COMPONENTS
NETS 2 ;
    - clk_pair ( u_root Y ) ( u_gate CLK ) ( u_tree_b A ) + USE CLOCK
      + ROUTED M1 ( 4000 21312 ) ( * 21600 ) VIA12
      NEW M2 ( 4000 21600 ) ( 5200 * )
      NEW M2 ( 5200 21600 ) VIA12
      NEW M1 ( 5200 21600 ) ( * 21312 )
      NEW M2 ( 4600 21600 ) VIA23
      NEW M3 ( 4600 21600 ) VIA34
      NEW M4 ( 4600 21600 ) VIA45
      NEW M5 ( 4600 21600 ) VIA56
      NEW M6 ( 4600 21600 ) ( 164000 * ) VIA56
      NEW M5 ( 164000 21600 ) VIA45
      NEW M4 ( 164000 21600 ) VIA34
      NEW M3 ( 164000 21600 ) VIA23
      NEW M2 ( 164000 21600 ) VIA12
      NEW M1 ( 164000 21600 ) ( * 22000 ) ;
    - clk_step_down ( u_tree_a Y ) ( u_tree_c A ) + USE CLOCK
      + ROUTED M1 ( 100000 41312 ) ( * 41600 ) VIA12
      NEW M2 ( 100000 41600 ) ( 100400 * ) VIA23
      NEW M3 ( 100400 41600 ) VIA34
      NEW M4 ( 100400 41600 ) ( 100800 * )
      NEW M3 ( 100800 41600 ) VIA34
      NEW M3 ( 100800 41600 ) ( * 41800 ) VIA34
      NEW M4 ( 100800 41800 ) VIA45
      NEW M5 ( 100800 41800 ) VIA56
      NEW M6 ( 100800 41800 ) ( 164000 * ) VIA56
      NEW M5 ( 164000 41800 ) VIA45
      NEW M4 ( 164000 41800 ) VIA34
      NEW M3 ( 164000 41800 ) VIA23
      NEW M2 ( 164000 41800 ) VIA12
      NEW M1 ( 164000 41800 ) ( * 41600 ) ;
END NETS
END DESIGN
