VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gigha_pur ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 1080 ) ;
ROW ROW_1 asap7sc7p5t 0 0 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 270 N DO 40 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_a INVx2_ASAP7_75t_L + PLACED ( 0 0 ) FS ;
    - u_b INVx2_ASAP7_75t_L + PLACED ( 108 0 ) FS ;
    - u_c NAND2x1_ASAP7_75t_SL + PLACED ( 216 0 ) FS ;
    - u_d BUFx2_ASAP7_75t_L + PLACED ( 432 0 ) FS ;
    - u_e NOR2x1_ASAP7_75t_L + PLACED ( 756 0 ) FS ;
    - u_f INVx2_ASAP7_75t_L + PLACED ( 0 270 ) N ;
    - u_g INVx2_ASAP7_75t_L + PLACED ( 108 270 ) N ;
    - u_h BUFx2_ASAP7_75t_L + PLACED ( 216 270 ) N ;
    - u_i NAND2x1_ASAP7_75t_L + PLACED ( 540 270 ) N ;
    - u_j TAPCELL_ASAP7_75t_L + FIXED ( 2106 270 ) N ;
END COMPONENTS
END DESIGN
