VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN drc_windows_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;
COMPONENTS 4 ;
    - u_inv INVx2_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
    - spare_g00_inv_0 INVx2_ASAP7_75t_R + PLACED ( 2000 2430 ) FS ;
    - spare_g00_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 9504 2160 ) N ;
    - spare_g00_clktap BUFx2_ASAP7_75t_SL + PLACED ( 22000 15120 ) N ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
