VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN splice_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 1080 ) ;
VIAS 1 ;
    - via23_pair + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( 27 -9 ) ( 45 9 ) + RECT V2 ( -45 -9 ) ( -27 9 ) ;
END VIAS
COMPONENTS 3 ;
    - u1 INVx1_ASAP7_75t_R + PLACED ( 216 270 ) N ;
    - u2 INVx1_ASAP7_75t_R + PLACED ( 648 270 ) N ;
    - u3 INVx1_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
END COMPONENTS
NETS 2 ;
    - n1 ( u3 A ) ( u1 Y ) + USE SIGNAL
      + ROUTED M3 ( 360 351 ) ( * 513 )
      NEW M2 ( 351 351 ) ( 360 * )
      NEW M2 ( 360 513 ) ( 1134 * )
      NEW M2 ( 360 351 ) via23_pair
      NEW M2 ( 360 513 ) VIA23
      NEW M1 ( 351 351 ) VIA12
      NEW M1 ( 1134 513 ) VIA12 ;
    - n2 ( u2 Y ) ( u1 A ) + USE SIGNAL
      + ROUTED M2 ( 243 405 ) ( 783 * )
      NEW M1 ( 243 405 ) VIA12
      NEW M1 ( 783 405 ) VIA12 ;
END NETS
END DESIGN
