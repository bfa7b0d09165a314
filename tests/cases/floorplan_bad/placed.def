VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cabac_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 43200 ) ;
ROW ROW_0 asap7sc7p5t 864 1080 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 864 1350 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 864 1620 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 864 1890 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 864 2160 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 864 2430 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 864 2700 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 864 2970 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 864 3240 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 864 3510 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 864 3780 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 864 4050 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 864 4320 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 864 4590 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 864 4860 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 864 5130 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 864 5400 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 864 5670 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 864 5940 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 864 6210 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 864 6480 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 864 6750 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 864 7020 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 864 7290 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 864 7560 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 864 7830 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 864 8100 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 864 8370 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 864 8640 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 864 8910 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 864 9180 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 864 9450 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 864 9720 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 864 9990 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 864 10260 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 864 10530 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 864 10800 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 864 11070 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 864 11340 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 864 11610 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 864 11880 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 864 12150 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 864 12420 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 864 12690 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 864 12960 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 864 13230 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 864 13500 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 864 13770 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 864 14040 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 864 14310 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 864 14580 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 864 14850 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 864 15120 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 864 15390 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 864 15660 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 864 15930 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 864 16200 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 864 16470 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 864 16740 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 864 17010 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 864 17280 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 864 17550 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 864 17820 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 864 18090 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 864 18360 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 864 18630 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 864 18900 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 864 19170 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 864 19440 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 864 19710 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 864 19980 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 864 20250 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 864 20520 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 864 20790 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 864 21060 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 864 21330 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 864 21600 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 864 21870 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 864 22140 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 864 22410 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 864 22680 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 864 22950 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 864 23220 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 864 23490 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 864 23760 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 864 24030 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 864 24300 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 864 24570 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 864 24840 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 864 25110 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 864 25380 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 864 25650 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 864 25920 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 864 26190 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 864 26460 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 864 26730 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 864 27000 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 864 27270 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 864 27540 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 864 27810 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 864 28080 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 864 28350 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 864 28620 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 864 28890 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 864 29160 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 864 29430 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 864 29700 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 864 29970 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 864 30240 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 864 30510 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 864 30780 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 864 31050 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 864 31320 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 864 31590 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 864 31860 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 864 32130 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 864 32400 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 864 32670 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 864 32940 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 864 33210 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 864 33480 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 864 33750 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 864 34020 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 864 34290 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 864 34560 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 864 34830 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 864 35100 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 864 35370 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 864 35640 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 864 35910 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 864 36180 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 864 36450 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 864 36720 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 864 36990 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 864 37260 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 864 37530 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 864 37800 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 864 38070 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 864 38340 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 864 38610 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 864 38880 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 864 39150 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 864 39420 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 864 39690 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 864 39960 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 864 40230 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 864 40500 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 864 40770 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 864 41040 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 864 41310 FS DO 1079 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 864 41580 N DO 1079 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 864 41850 FS DO 1079 BY 1 STEP 54 0 ;
COMPONENTS 47 ;
    - u_syntax.u_neighbor_row.u_macro fakeram_256x128 + FIRM ( 864 1080 ) N ;
    - u_ctx_init.u_table.u_macro fakeram_256x128 + FIRM ( 42000 1080 ) N ;
    - u_ctx_store.u_bank0.u_macro fakeregfile_128x64 + FIRM ( 30000 1080 ) N ;
    - u_ctx_store.u_bank1.u_macro fakeregfile_128x64 + FIRM ( 30000 36000 ) N ;
    - u_reader.u_window.u_macro fakeregfile_64x64 + PLACED ( 20000 1080 ) FN ;
    - u_arith.state_q[0]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 19000 10000 ) N ;
    - u_arith.state_q[1]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 19540 10000 ) N ;
    - u_arith.state_q[2]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 20080 10000 ) N ;
    - u_arith.state_q[3]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 20620 10000 ) N ;
    - u_arith.state_q[4]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 21160 10000 ) N ;
    - u_arith.state_q[5]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 21700 10000 ) N ;
    - u_arith.state_q[6]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 22240 10000 ) N ;
    - u_arith.state_q[7]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 22780 10000 ) N ;
    - u_arith.state_q[8]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 23320 10000 ) N ;
    - u_arith.state_q[9]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 23860 10000 ) N ;
    - u_arith.state_q[10]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 19000 10270 ) N ;
    - u_arith.state_q[11]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 19540 10270 ) N ;
    - u_arith.state_q[12]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 20080 10270 ) N ;
    - u_arith.state_q[13]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 20620 10270 ) N ;
    - u_arith.state_q[14]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 21160 10270 ) N ;
    - u_arith.state_q[15]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 21700 10270 ) N ;
    - u_arith.state_q[16]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 22240 10270 ) N ;
    - u_arith.state_q[17]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 22780 10270 ) N ;
    - u_arith.state_q[18]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 23320 10270 ) N ;
    - u_arith.state_q[19]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 23860 10270 ) N ;
    - u_arith.state_q[20]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 19000 10540 ) N ;
    - u_arith.state_q[21]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 19540 10540 ) N ;
    - u_arith.state_q[22]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 20080 10540 ) N ;
    - u_arith.state_q[23]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 20620 10540 ) N ;
    - u_arith.state_q[24]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 21160 10540 ) N ;
    - u_arith.state_q[25]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 21700 10540 ) N ;
    - u_arith.state_q[26]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 22240 10540 ) N ;
    - u_arith.state_q[27]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 22780 10540 ) N ;
    - u_arith.state_q[28]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 23320 10540 ) N ;
    - u_arith.state_q[29]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 23860 10540 ) N ;
    - u_arith.state_q[30]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 19000 10810 ) N ;
    - u_arith.state_q[31]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 19540 10810 ) N ;
    - u_arith.state_q[32]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 20080 10810 ) N ;
    - u_arith.state_q[33]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 20620 10810 ) N ;
    - u_arith.state_q[34]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 21160 10810 ) N ;
    - u_arith.state_q[35]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 21700 10810 ) N ;
    - u_arith.state_q[36]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 22240 10810 ) N ;
    - u_arith.state_q[37]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 22780 10810 ) N ;
    - u_arith.state_q[38]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 23320 10810 ) N ;
    - u_arith.state_q[39]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 23860 10810 ) N ;
    - u_arith.left_q$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 25000 20000 ) N ;
    - in_channel_buffer BUFx2_ASAP7_75t_R + PLACED ( 28000 5000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 25000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 25500 0 ) N ;
    - se_out_data[0] + NET se_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 26000 43200 ) N ;
    - bs_in_data[0] + NET bs_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 0 ) ( 12 84 )
        + PLACED ( 27000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M4 ( -100 -144 ) ( 100 144 )
        + FIXED ( 30000 20000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M4 ( -100 -144 ) ( 100 144 )
        + FIXED ( 30000 20000 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 27000 1080 ) ( 29000 42120 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 864 5000 ) ( 59136 5000 )
      NEW M6 288 + SHAPE STRIPE ( 864 15800 ) ( 59136 15800 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 864 7700 ) ( 59136 7700 ) ;
END SPECIALNETS
END DESIGN
