VERSION 5.8 ;
DESIGN wire_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
NETS 3 ;
    - held ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 5000 * )
      NEW M2 ( 5000 2000 ) VIA23 ;
    - moved ( u3 Y ) ( spare_alpha_1 A ) + USE SIGNAL
      + ROUTED M3 ( 3000 1000 ) ( * 2000 )
      NEW M2 ( 3000 2000 ) ( 8000 * )
      NEW M2 ( 3000 2000 ) VIA23 ;
    - eco_n1 ( spare_alpha_1 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED M4 ( 8100 2000 ) ( * 4000 )
      NEW M3 ( 8100 4000 ) VIA34 ;
END NETS
END DESIGN
