VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cabac_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 130 ;
    - _2000_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _2001_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _2002_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _2003_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _2004_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _2005_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _2006_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _2007_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _2008_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _2009_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _2010_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _2011_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _2012_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _2013_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _2014_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _2015_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _2016_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _2017_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _2018_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _2019_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _2020_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _2021_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _2022_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _2023_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _2024_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _2025_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _2026_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _2027_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _2028_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _2029_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _2030_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _2031_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _2032_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _2033_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _2034_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _2035_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _2036_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _2037_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _2038_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _2039_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _2040_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _2041_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _2042_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _2043_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _2044_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _2045_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _2046_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _2047_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _2048_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _2049_ DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3000_ INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - _3001_ INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - _3002_ INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - _3003_ INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - _3004_ INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - _3005_ INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - _3006_ INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - _3007_ INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - _3008_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3009_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3010_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3011_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3012_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3013_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3014_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3015_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3016_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3017_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3018_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3019_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3020_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3021_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3022_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3023_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3024_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3025_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3026_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3027_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3028_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3029_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3030_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3031_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3032_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3033_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3034_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3035_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3036_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3037_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3038_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3039_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3040_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3041_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3042_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3043_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3044_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3045_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3046_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3047_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3048_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3049_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3050_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3051_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3052_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3053_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3054_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3055_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3056_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3057_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3058_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3059_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3060_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3061_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3062_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3063_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3064_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3065_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3066_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3067_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3068_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3069_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3070_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3071_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3072_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3073_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3074_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3075_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3076_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3077_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3078_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _3079_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
