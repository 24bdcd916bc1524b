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
NETS 3 ;
    - n1 ( u1 Y ) ( u3 A ) + USE SIGNAL
      + ROUTED M2 ( 351 405 ) ( 1134 * )
      NEW M1 ( 351 405 ) VIA12
      NEW M1 ( 1134 405 ) VIA12 ;
    - n2 ( u2 Y ) ( u1 A ) + USE SIGNAL ;
    - n3 ( u3 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 675 459 ) ( 1215 * )
      NEW M1 ( 675 459 ) VIA12
      NEW M1 ( 1215 459 ) VIA12 ;
END NETS
END DESIGN
