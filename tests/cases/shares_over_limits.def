VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dmc_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
COMPONENTS 12 ;
    - u_sched.pick_q SDFHx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - u_sched.grant_q SDFHx1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - u_sched._0001_ NAND2xp5_ASAP7_75t_SL + PLACED ( 3780 540 ) N ;
    - u_sched._0002_ NOR2xp33_ASAP7_75t_SL + PLACED ( 4320 540 ) N ;
    - u_sched._0003_ INVx1_ASAP7_75t_SL + PLACED ( 4860 540 ) N ;
    - u_sched._0004_ AO21x1_ASAP7_75t_SL + PLACED ( 5400 540 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 540 810 ) FS ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 1620 810 ) FS ;
    - u_sched.hold_q SDFHx1_ASAP7_75t_R + PLACED ( 2700 810 ) FS ;
    - delay_fix_1 HB1xp67_ASAP7_75t_R + PLACED ( 4320 810 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 10260 540 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 10260 810 ) FS ;
END COMPONENTS
END DESIGN
