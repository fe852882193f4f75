VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gigha_pur ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 340740 96120 ) ;
ROW ROW_1 asap7sc7p5t 2160 2160 FS DO 6230 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2430 N DO 6230 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_engine.u_wbank0.u_macro fakeram7_64x256 + FIXED ( 2160 2160 ) S + HALO 4000 2000 2000 2000 ;
    - u_engine.u_wbank1.u_macro fakeram7_64x256 + FIXED ( 20000 49000 ) N + HALO 4000 2000 2000 2000 ;
END COMPONENTS
PINS 3 ;
    - s_data[0] + NET s_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 70000 ) N ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 200000 96078 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 340698 80000 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
