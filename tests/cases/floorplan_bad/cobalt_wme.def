VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cobalt_wme ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 140400 ) ;
COMPONENTS 4 ;
    - u_pattern_mem/u_sram.u_macro fakeram_256x64 + FIRM ( 60000 2160 ) FS ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 70000 70000 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 120000 20000 ) N ;
    - flop_c SDFHx1_ASAP7_75t_SL + PLACED ( 121000 20000 ) N ;
END COMPONENTS
PINS 5 ;
    - ts_in_tvalid + NET ts_in_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 200000 70000 ) N ;
    - test_scan_in[0] + NET test_scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 150000 0 ) N ;
    - test_scan_out[0] + NET test_scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 151000 0 ) N ;
    - test_scan_in[1] + NET test_scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 152000 0 ) N ;
    - test_scan_out[1] + NET test_scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -12 ) ( 12 12 )
        + PLACED ( 153000 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 60000 2160 ) ( 60000 138240 ) ;
END SPECIALNETS
NETS 5 ;
    - test_scan_in[0] ( PIN test_scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - chain_a ( flop_a QN ) ( PIN test_scan_out[0] ) + USE SIGNAL ;
    - test_scan_in[1] ( PIN test_scan_in[1] ) ( flop_b SI ) + USE SIGNAL ;
    - chain_b ( flop_b QN ) ( flop_c SI ) + USE SIGNAL ;
    - chain_c ( flop_c QN ) ( PIN test_scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
