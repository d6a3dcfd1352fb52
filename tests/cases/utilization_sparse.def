VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_sparse_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 15120 9720 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 240 BY 32 STEP 54 270 ;
COMPONENTS 30 ;
    - flop_0_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - flop_0_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 2700 1080 ) N ;
    - flop_0_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - flop_1_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
    - flop_1_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 2700 1350 ) FS ;
    - flop_1_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 1350 ) FS ;
    - flop_2_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1620 ) N ;
    - flop_2_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 2700 1620 ) N ;
    - flop_2_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 1620 ) N ;
    - flop_3_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1890 ) FS ;
    - flop_3_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 2700 1890 ) FS ;
    - flop_3_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 1890 ) FS ;
    - flop_4_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 2160 ) N ;
    - flop_4_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 2700 2160 ) N ;
    - flop_4_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 2160 ) N ;
    - flop_5_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 2430 ) FS ;
    - flop_5_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 2700 2430 ) FS ;
    - flop_5_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 2430 ) FS ;
    - flop_6_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 2700 ) N ;
    - flop_6_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 2700 2700 ) N ;
    - flop_6_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 2700 ) N ;
    - flop_7_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 2970 ) FS ;
    - flop_7_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 2700 2970 ) FS ;
    - flop_7_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 2970 ) FS ;
    - flop_8_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 3240 ) N ;
    - flop_8_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 2700 3240 ) N ;
    - flop_8_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 3240 ) N ;
    - flop_9_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 3510 ) FS ;
    - flop_9_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 2700 3510 ) FS ;
    - flop_9_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 4320 3510 ) FS ;
END COMPONENTS
END DESIGN
