VERSION 5.8 ;
DESIGN wire_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
NETS 3 ;
    - held ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 5000 * )
      NEW M2 ( 5000 2000 ) VIA23 ;
    - spare_alpha_tie0_net ( spare_alpha_tie0 L ) ( spare_alpha_1 A ) + USE SIGNAL
      + ROUTED M2 ( 8000 2000 ) ( 8400 * ) ;
    - moved ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED M3 ( 3000 1000 ) ( * 4000 ) ;
END NETS
END DESIGN
