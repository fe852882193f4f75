VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gigha_pur ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_1 asap7sc7p5t 2160 2160 FS DO 1770 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2430 N DO 1770 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_wbank0.u_macro fakeram7_64x256 + FIXED ( 10000 2160 ) N ;
    - u_wbank1.u_macro fakeram7_64x256 + FIXED ( 10000 50000 ) N + HALO 2000 2000 2000 2000 ;
    - u_sample.data_q fakeram_256x64 + PLACED ( 60000 2160 ) N ;
END COMPONENTS
PINS 3 ;
    - s_data[0] + NET s_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 100000 50000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5000 0 ) N ;
    - ev_valid[0] + NET ev_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M9 ( -12 -12 ) ( 12 12 )
        + FIXED ( 100000 60000 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
