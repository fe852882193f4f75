VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gigha_pur ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 27000 ) ;
COMPONENTS 30 ;
    - scan_en_buffer_port BUFx12f_ASAP7_75t_L + PLACED ( 10000 2160 ) N ;
    - scan_en_buffer_2_0 BUFx12f_ASAP7_75t_L + PLACED ( 20000 10800 ) N ;
    - scan_en_buffer_1_0 BUFx12f_ASAP7_75t_L + PLACED ( 12000 10800 ) N ;
    - scan_en_buffer_1_1 BUFx12f_ASAP7_75t_L + PLACED ( 28000 10800 ) N ;
    - scan_en_buffer_0_0 BUFx6f_ASAP7_75t_L + PLACED ( 8000 5400 ) N ;
    - scan_en_buffer_0_1 BUFx6f_ASAP7_75t_L + PLACED ( 8000 16200 ) N ;
    - scan_en_buffer_0_2 BUFx6f_ASAP7_75t_L + PLACED ( 24000 5400 ) N ;
    - scan_en_buffer_0_3 BUFx6f_ASAP7_75t_L + PLACED ( 24000 16200 ) N ;
    - u_core.data_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 6000 2160 ) N ;
    - u_core.data_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 6000 4860 ) N ;
    - u_core.data_q\[2\] SDFHx1_ASAP7_75t_L + PLACED ( 6000 7560 ) N ;
    - u_core.data_q\[3\] SDFHx1_ASAP7_75t_L + PLACED ( 14000 2160 ) N ;
    - u_core.data_q\[4\] SDFHx1_ASAP7_75t_L + PLACED ( 14000 4860 ) N ;
    - u_core.data_q\[5\] SDFHx1_ASAP7_75t_L + PLACED ( 14000 7560 ) N ;
    - u_core.data_q\[6\] SDFHx1_ASAP7_75t_L + PLACED ( 22000 2160 ) N ;
    - u_core.data_q\[7\] SDFHx1_ASAP7_75t_L + PLACED ( 22000 4860 ) N ;
    - u_core.data_q\[8\] SDFHx1_ASAP7_75t_L + PLACED ( 22000 7560 ) N ;
    - u_core.data_q\[9\] SDFHx1_ASAP7_75t_L + PLACED ( 30000 2160 ) N ;
    - u_core.data_q\[10\] SDFHx1_ASAP7_75t_L + PLACED ( 30000 4860 ) N ;
    - u_core.data_q\[11\] SDFHx1_ASAP7_75t_L + PLACED ( 30000 7560 ) N ;
    - _000101_ INVx1_ASAP7_75t_SL + PLACED ( 30000 21600 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_L + PLACED ( 32000 21600 ) N ;
    - rebuffer2 INVx1_ASAP7_75t_SL + PLACED ( 34000 21600 ) N ;
    - rebuffer3 BUFx12f_ASAP7_75t_L + PLACED ( 36000 21600 ) N ;
    - u_core.count_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 40000 21600 ) N ;
    - u_core.count_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 40000 24300 ) N ;
    - rebuffer4 INVx1_ASAP7_75t_SL + PLACED ( 9000 8100 ) N ;
    - _000102_ NOR2x1_ASAP7_75t_L + PLACED ( 10000 8100 ) N ;
    - spare_0_flop SDFHx1_ASAP7_75t_L + PLACED ( 45000 2160 ) N ;
    - spare_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 46000 2160 ) N ;
END COMPONENTS
PINS 1 ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 10000 0 ) N ;
END PINS
NETS 15 ;
    - scan_en ( PIN scan_en ) ( scan_en_buffer_port A ) + USE SIGNAL ;
    - scan_en_buffer_port_net ( scan_en_buffer_port Y ) ( scan_en_buffer_2_0 A ) + USE SIGNAL ;
    - scan_en_buffer_2_0_net ( scan_en_buffer_2_0 Y ) ( scan_en_buffer_1_0 A ) ( scan_en_buffer_1_1 A ) + USE SIGNAL ;
    - scan_en_buffer_1_0_net ( scan_en_buffer_1_0 Y ) ( scan_en_buffer_0_0 A ) ( scan_en_buffer_0_1 A ) + USE SIGNAL ;
    - scan_en_buffer_1_1_net ( scan_en_buffer_1_1 Y ) ( scan_en_buffer_0_2 A ) ( scan_en_buffer_0_3 A ) + USE SIGNAL ;
    - scan_en_buffer_0_0_net ( scan_en_buffer_0_0 Y ) ( u_core.data_q\[0\] SE ) ( u_core.data_q\[1\] SE ) ( u_core.data_q\[2\] SE ) ( rebuffer4 A ) + USE SIGNAL ;
    - scan_en_buffer_0_1_net ( scan_en_buffer_0_1 Y ) ( u_core.data_q\[3\] SE ) ( u_core.data_q\[4\] SE ) ( u_core.data_q\[5\] SE ) + USE SIGNAL ;
    - scan_en_buffer_0_2_net ( scan_en_buffer_0_2 Y ) ( u_core.data_q\[6\] SE ) ( u_core.data_q\[7\] SE ) ( u_core.data_q\[8\] SE ) + USE SIGNAL ;
    - scan_en_buffer_0_3_net ( scan_en_buffer_0_3 Y ) ( u_core.data_q\[9\] SE ) ( u_core.data_q\[10\] SE ) ( u_core.data_q\[11\] SE ) ( _000101_ A ) + USE SIGNAL ;
    - _000201_ ( _000101_ Y ) ( rebuffer1 A ) + USE SIGNAL ;
    - net1 ( rebuffer1 Y ) ( rebuffer2 A ) + USE SIGNAL ;
    - net2 ( rebuffer2 Y ) ( rebuffer3 A ) + USE SIGNAL ;
    - net3 ( rebuffer3 Y ) ( u_core.count_q\[0\] SE ) ( u_core.count_q\[1\] SE ) + USE SIGNAL ;
    - net4 ( rebuffer4 Y ) ( _000102_ A ) + USE SIGNAL ;
    - spare_0_low ( spare_0_tie L ) ( spare_0_flop SE ) + USE SIGNAL ;
END NETS
END DESIGN
