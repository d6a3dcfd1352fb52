VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN drc_windows_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;
COMPONENTS 2 ;
    - u_inv INVx2_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 12000 2160 ) N ;
END COMPONENTS
PINS 1 ;
    - out + NET b + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 30000 8000 ) N ;
END PINS
NETS 2 ;
    - a ( u_inv Y ) ( u_buf A ) + USE SIGNAL
      + ROUTED M2 ( 2100 2295 ) ( 12100 * )
      NEW M1 ( 2100 2295 ) VIA12
      NEW M1 ( 12100 2295 ) VIA12
      NEW M2 ( 12100 ) ;
    - b ( u_buf Y ) ( PIN out ) + USE SIGNAL
      + ROUTED M3 ( 14000 2295 ) ( * 8000 )
      NEW M4 ( 14000 8000 ) ( 30000 * )
      NEW M2 ( 14000 2295 ) RECT ( -9 -9 9 9 )
      NEW M2 ( 14000 2295 ) VIA23
      NEW M3 ( 14000 8000 ) VIA34 ;
END NETS
END DESIGN
