VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 6 ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - u_b INVx1_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
    - u_sink INVx1_ASAP7_75t_R + PLACED ( 12000 1080 ) N ;
    - spare_g00_and2_0 AND2x2_ASAP7_75t_R + PLACED ( 7000 5400 ) N ;
    - spare_g00_tielo TIELOx1_ASAP7_75t_R + PLACED ( 7000 5670 ) FS ;
    - spare_g00_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 7324 5670 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 5 ;
    - n_a ( u_a Y ) + USE SIGNAL ;
    - n_b ( u_b Y ) + USE SIGNAL ;
    - n_old ( u_b A ) ( u_sink A ) + USE SIGNAL ;
    - spare_g00_lo ( spare_g00_tielo L ) ( spare_g00_and2_0 A ) ( spare_g00_and2_0 B ) + USE SIGNAL ;
    - spare_g00_hi ( spare_g00_tiehi H ) + USE SIGNAL ;
END NETS
END DESIGN
