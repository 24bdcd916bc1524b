VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN layers_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1512 1080 ) ;
COMPONENTS 3 ;
    - u1 INVx1_ASAP7_75t_R + PLACED ( 216 270 ) N ;
    - u2 INVx1_ASAP7_75t_R + PLACED ( 648 270 ) N ;
    - u3 INVx1_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
END COMPONENTS
PINS 1 ;
    - out + NET n3 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 1416 405 ) N ;
END PINS
SPECIALNETS 1 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 1512 270 )
      NEW M5 120 + SHAPE STRIPE ( 1296 0 ) ( 1296 1080 ) ;
END SPECIALNETS
NETS 3 ;
    - n1 ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 351 405 ) ( 675 * )
      NEW M1 ( 351 405 ) VIA12
      NEW M1 ( 675 405 ) VIA12 ;
    - n2 ( u2 Y ) ( u3 A ) + USE SIGNAL
      + ROUTED M2 ( 783 459 ) ( 1107 * )
      NEW M1 ( 783 459 ) VIA12
      NEW M1 ( 1107 459 ) VIA12 ;
    - n3 ( u3 Y ) ( PIN out ) + USE SIGNAL
      + ROUTED M4 ( 1215 405 ) ( 1416 * )
      NEW M3 ( 1215 351 ) ( * 405 )
      NEW M2 ( 1215 351 ) VIA23
      NEW M3 ( 1215 405 ) VIA34
      NEW M1 ( 1215 351 ) VIA12 ;
END NETS
END DESIGN
