VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 5400 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 380 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
    - clock_root BUFx4_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - leaf_near BUFx2_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - leaf_far_1 BUFx2_ASAP7_75t_R + PLACED ( 2160 810 ) FS ;
    - leaf_far_2 BUFx2_ASAP7_75t_R + PLACED ( 3240 810 ) FS ;
    - leaf_far_3 BUFx2_ASAP7_75t_R + PLACED ( 4320 810 ) FS ;
    - leaf_far_4 BUFx2_ASAP7_75t_R + PLACED ( 5400 810 ) FS ;
    - leaf_far_5 BUFx2_ASAP7_75t_R + PLACED ( 6480 810 ) FS ;
    - leaf_far_6 BUFx2_ASAP7_75t_R + PLACED ( 7560 810 ) FS ;
    - near_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 540 ) N ;
    - near_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 4860 540 ) N ;
    - near_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 540 ) N ;
    - near_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 8100 540 ) N ;
    - far_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 9720 1080 ) N ;
    - far_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 11340 1080 ) N ;
    - far_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 1080 ) N ;
    - far_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 14580 1080 ) N ;
    - data_buffer BUFx2_ASAP7_75t_R + PLACED ( 16200 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - clk_mc + NET clk_mc + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 2700 ) N ;
    - data + NET data + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 21600 2700 ) N ;
END PINS
NETS 12 ;
    - clk_mc ( PIN clk_mc ) ( clock_root A ) + USE CLOCK ;
    - clock_trunk ( clock_root Y ) ( leaf_near A ) ( leaf_far_1 A ) + USE CLOCK ;
    - clock_near ( leaf_near Y ) ( near_0 CLK ) ( near_1 CLK ) ( near_2 CLK ) ( near_3 CLK ) + USE CLOCK ;
    - clock_far_1 ( leaf_far_1 Y ) ( leaf_far_2 A ) + USE CLOCK ;
    - clock_far_2 ( leaf_far_2 Y ) ( leaf_far_3 A ) + USE CLOCK ;
    - clock_far_3 ( leaf_far_3 Y ) ( leaf_far_4 A ) + USE CLOCK ;
    - clock_far_4 ( leaf_far_4 Y ) ( leaf_far_5 A ) + USE CLOCK ;
    - clock_far_5 ( leaf_far_5 Y ) ( leaf_far_6 A ) + USE CLOCK ;
    - clock_far ( leaf_far_6 Y ) ( far_0 CLK ) ( far_1 CLK ) ( far_2 CLK ) ( far_3 CLK ) + USE CLOCK ;
    - data ( PIN data ) ( data_buffer A ) ;
    - data_buffered ( data_buffer Y ) ( near_0 D ) ( near_1 D ) ( near_2 D ) ( near_3 D ) ;
    - far_data ( near_0 QN ) ( far_0 D ) ( far_1 D ) ( far_2 D ) ( far_3 D ) ;
END NETS
END DESIGN
