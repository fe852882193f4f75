VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1000 1080 N DO 50 BY 1 STEP 324 0 ;
COMPONENTS 22 ;
    - u_core.f1 SDFHx1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - u_core.f2 SDFHx1_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - u_core.f3 SDFHx1_ASAP7_75t_L + PLACED ( 6000 1080 ) N ;
    - u_edge.f4 SDFHx1_ASAP7_75t_L + PLACED ( 12000 1080 ) N ;
    - u_core.icg ICGx1_ASAP7_75t_L + PLACED ( 8000 1080 ) N ;
    - u_core.a1 AND2x2_ASAP7_75t_L + PLACED ( 9000 1080 ) N ;
    - u_core.inv1 INVx1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - u_mem.ram fakeram_tiny + FIXED ( 14000 4000 ) N + HALO 1000 1000 1000 1000 ;
    - ckbuf0 BUFx4_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - ckbuf1 BUFx4_ASAP7_75t_L + PLACED ( 11000 1080 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 12500 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 1500 1080 ) N ;
    - hold2 BUFx2_ASAP7_75t_L + PLACED ( 5500 1080 ) N ;
    - hold3 BUFx2_ASAP7_75t_L + PLACED ( 7000 1080 ) N ;
    - hold4 BUFx4_ASAP7_75t_L + PLACED ( 10000 1080 ) N ;
    - hold5 BUFx2_ASAP7_75t_L + PLACED ( 12200 1080 ) N ;
    - hold6 BUFx4_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - hold7 BUFx2_ASAP7_75t_L + PLACED ( 13000 1080 ) N ;
    - hold8 BUFx2_ASAP7_75t_L + PLACED ( 13500 1080 ) N ;
    - hold9 BUFx2_ASAP7_75t_L + PLACED ( 8500 1080 ) N ;
    - hold10 BUFx2_ASAP7_75t_L + PLACED ( 7500 1080 ) N ;
    - hold11 BUFx2_ASAP7_75t_L + PLACED ( 4500 1080 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10000 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1500 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 12500 42 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 9000 42 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4500 42 ) N ;
    - rd_word + NET rd_word + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 15000 42 ) N ;
END PINS
NETS 26 ;
    - clk ( PIN clk ) ( ckbuf0 A ) ( ckbuf1 A ) ( u_mem.ram clk ) + USE CLOCK
      + ROUTED M5 ( 10000 42 ) ( * 1200 )
      NEW M4 ( 5000 1200 ) ( 14000 * ) ;
    - leaf_a ( ckbuf0 Y ) ( u_core.f1 CLK ) ( u_core.f2 CLK ) ( u_core.f3 CLK )
      ( u_core.icg CLK ) + USE CLOCK ;
    - leaf_b ( ckbuf1 Y ) ( u_edge.f4 CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( hold1 A ) + USE SIGNAL ;
    - h1 ( hold1 Y ) ( u_core.f1 SI ) + USE SIGNAL ;
    - f1_q ( u_core.f1 QN ) ( u_core.f2 SI ) ( u_core.inv1 A ) + USE SIGNAL ;
    - f2_q ( u_core.f2 QN ) ( hold2 A ) ( hold8 A ) ( hold11 A ) + USE SIGNAL ;
    - h2 ( hold2 Y ) ( u_core.f3 SI ) + USE SIGNAL ;
    - f3_q ( u_core.f3 QN ) ( hold3 A ) ( hold9 A ) + USE SIGNAL ;
    - h3 ( hold3 Y ) ( hold4 A ) + USE SIGNAL ;
    - h4 ( hold4 Y ) ( u_edge.f4 SI ) + USE SIGNAL ;
    - f4_q ( u_edge.f4 QN ) ( hold5 A ) ( hold10 A ) + USE SIGNAL ;
    - h5 ( hold5 Y ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - scan_out[0] ( scan_out_buffer_0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( hold6 A ) + USE SIGNAL ;
    - h6 ( hold6 Y ) ( u_core.f1 SE ) ( u_core.f2 SE ) ( u_core.f3 SE ) ( u_edge.f4 SE ) ( u_core.icg SE ) + USE SIGNAL ;
    - n_inv ( u_core.inv1 Y ) ( hold7 A ) + USE SIGNAL ;
    - h7 ( hold7 Y ) ( u_mem.ram wd_in[0] ) + USE SIGNAL ;
    - h8 ( hold8 Y ) ( u_mem.ram addr_in[0] ) ( u_edge.f4 D ) + USE SIGNAL ;
    - h9 ( hold9 Y ) ( u_core.a1 B ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( u_core.a1 A ) ( u_mem.ram we_in ) ( u_mem.ram ce_in ) + USE SIGNAL ;
    - n_and ( u_core.a1 Y ) ( u_core.f1 D ) ( u_core.f2 D ) ( u_core.f3 D ) + USE SIGNAL ;
    - h10 ( hold10 Y ) ( u_core.icg ENA ) + USE SIGNAL ;
    - h11 ( hold11 Y ) ( PIN data_out ) + USE SIGNAL ;
    - gclk ( u_core.icg GCLK ) + USE CLOCK ;
    - rd_word ( u_mem.ram rd_out[0] ) ( PIN rd_word ) + USE SIGNAL ;
END NETS
END DESIGN
