VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN channels_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 375000 ) ( 140000 375000 ) ( 140000 127000 ) ( 280000 127000 ) ( 280000 0 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 5104 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_lane0 ncc_lane + FIXED ( 4032 83136 ) N ;
    - u_lane1 ncc_lane + FIXED ( 145920 33024 ) N ;
    - u_lane2 ncc_lane + FIXED ( 4032 185976 ) N ;
    - u_lane3 ncc_lane + FIXED ( 4032 282816 ) N ;
END COMPONENTS
END DESIGN
