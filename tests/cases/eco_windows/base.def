VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;
COMPONENTS 3 ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - u_b INVx1_ASAP7_75t_R + PLACED ( 12960 2160 ) N ;
    - spare_g0_inv0 INVx1_ASAP7_75t_R + PLACED ( 25920 15120 ) N ;
END COMPONENTS
NETS 2 ;
    - n1 ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 ( 2313 2295 ) ( 13113 * )
      NEW M1 ( 2313 2295 ) VIA12
      NEW M1 ( 13113 2295 ) VIA12 ;
    - spare_g0_lo ( spare_g0_inv0 A ) + USE SIGNAL ;
END NETS
END DESIGN
