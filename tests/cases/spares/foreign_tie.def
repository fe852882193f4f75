VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 8 ;
    - _0002_ BUFx2_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - u_logic.state\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 2430 2430 ) FS ;
    - _0001_ INVx1_ASAP7_75t_L + PLACED ( 3780 2160 ) N ;
    - spare_alpha_0 SDFHx1_ASAP7_75t_L + FIXED ( 8100 2160 ) N ;
    - spare_alpha_1 NAND2x1_ASAP7_75t_L + FIXED ( 9450 2160 ) N ;
    - spare_alpha_2 INVx1_ASAP7_75t_L + FIXED ( 8100 2430 ) FS ;
    - spare_alpha_tie0 TIELOx1_ASAP7_75t_L + FIXED ( 8262 2430 ) FS ;
    - _0003_ TIELOx1_ASAP7_75t_L + PLACED ( 4320 2160 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - state + NET state + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( _0002_ A ) + USE SIGNAL ;
    - clknet_0 ( _0002_ Y ) ( u_logic.state\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - state ( u_logic.state\[0\]$_DFF_P_ QN ) ( _0001_ A ) ( PIN state ) + USE SIGNAL
      + ROUTED M2 ( 2600 2565 ) ( 3850 * )
      NEW M3 ( 3850 2565 ) ( * 2400 ) ;
    - next ( _0001_ Y ) ( u_logic.state\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - spare_alpha_tie0_net ( spare_alpha_tie0 L ) ( spare_alpha_0 CLK ) ( spare_alpha_0 D ) ( spare_alpha_0 SE )
      ( spare_alpha_0 SI ) ( spare_alpha_1 A ) ( spare_alpha_2 A ) + USE SIGNAL ;
    - tie_logic ( _0003_ L ) ( spare_alpha_1 B ) + USE SIGNAL ;
END NETS
END DESIGN
