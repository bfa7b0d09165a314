VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cabac_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 580000 285000 ) ;
ROW ROW_LOW asap7sc7p5t 10000 10000 FS DO 10000 BY 1 STEP 54 0 ;
ROW ROW_HIGH asap7sc7p5t 10000 274000 N DO 10000 BY 1 STEP 54 0 ;
ROW ROW_0 asap7sc7p5t 10000 135000 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 10000 135270 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 10000 135540 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 10000 135810 N DO 2000 BY 1 STEP 54 0 ;
COMPONENTS 40 ;
    - g_engine\[0\].u_engine cabac_engine + FIXED ( 10000 150000 ) N ;
    - g_engine\[1\].u_engine cabac_engine + FIXED ( 196188 150000 ) N ;
    - g_engine\[2\].u_engine cabac_engine + FIXED ( 382376 150000 ) N ;
    - g_engine\[3\].u_engine cabac_engine + FIXED ( 10000 20000 ) FS ;
    - g_engine\[4\].u_engine cabac_engine + FIXED ( 196188 20000 ) FS ;
    - g_engine\[5\].u_engine cabac_engine + FIXED ( 384716 20000 ) FS ;
    - _1000_ INVx1_ASAP7_75t_SL + PLACED ( 20000 135000 ) N ;
    - _1001_ INVx1_ASAP7_75t_SL + PLACED ( 22000 135270 ) N ;
    - _1002_ INVx1_ASAP7_75t_SL + PLACED ( 24000 135540 ) N ;
    - _1003_ INVx1_ASAP7_75t_SL + PLACED ( 26000 135810 ) N ;
    - _1004_ INVx1_ASAP7_75t_SL + PLACED ( 28000 135000 ) N ;
    - _1005_ INVx1_ASAP7_75t_SL + PLACED ( 30000 135270 ) N ;
    - _1006_ NAND2xp5_ASAP7_75t_R + PLACED ( 32000 135540 ) N ;
    - _1007_ NAND2xp5_ASAP7_75t_R + PLACED ( 34000 135810 ) N ;
    - _1008_ NAND2xp5_ASAP7_75t_R + PLACED ( 36000 135000 ) N ;
    - _1009_ NAND2xp5_ASAP7_75t_R + PLACED ( 38000 135270 ) N ;
    - _1010_ NAND2xp5_ASAP7_75t_R + PLACED ( 40000 135540 ) N ;
    - _1011_ NAND2xp5_ASAP7_75t_R + PLACED ( 42000 135810 ) N ;
    - _1012_ NAND2xp5_ASAP7_75t_R + PLACED ( 44000 135000 ) N ;
    - _1013_ NAND2xp5_ASAP7_75t_R + PLACED ( 46000 135270 ) N ;
    - _1014_ BUFx2_ASAP7_75t_L + PLACED ( 48000 135540 ) N ;
    - _1015_ BUFx2_ASAP7_75t_L + PLACED ( 50000 135810 ) N ;
    - _1016_ BUFx2_ASAP7_75t_L + PLACED ( 52000 135000 ) N ;
    - _1017_ BUFx2_ASAP7_75t_L + PLACED ( 54000 135270 ) N ;
    - _1018_ SDFHx1_ASAP7_75t_R + PLACED ( 56000 135540 ) N ;
    - _1019_ SDFHx1_ASAP7_75t_R + PLACED ( 58000 135810 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + FIXED ( 70000 135000 ) N ;
    - fill_1 FILLER_ASAP7_75t_R + FIXED ( 71000 135270 ) N ;
    - fill_2 FILLER_ASAP7_75t_R + FIXED ( 72000 135540 ) N ;
    - fill_3 FILLER_ASAP7_75t_R + FIXED ( 73000 135810 ) N ;
    - fill_4 FILLER_ASAP7_75t_R + FIXED ( 74000 135000 ) N ;
    - fill_5 FILLER_ASAP7_75t_R + FIXED ( 75000 135270 ) N ;
    - fill_6 DECAPx1_ASAP7_75t_SL + FIXED ( 76000 135540 ) N ;
    - fill_7 DECAPx1_ASAP7_75t_SL + FIXED ( 77000 135810 ) N ;
    - fill_8 DECAPx1_ASAP7_75t_SL + FIXED ( 78000 135000 ) N ;
    - fill_9 DECAPx1_ASAP7_75t_SL + FIXED ( 79000 135270 ) N ;
    - fill_10 TAPCELL_ASAP7_75t_R + FIXED ( 80000 135540 ) N ;
    - fill_11 TAPCELL_ASAP7_75t_R + FIXED ( 81000 135810 ) N ;
    - fill_12 TAPCELL_ASAP7_75t_R + FIXED ( 82000 135000 ) N ;
    - fill_13 TAPCELL_ASAP7_75t_R + FIXED ( 83000 135270 ) N ;
END COMPONENTS
END DESIGN
