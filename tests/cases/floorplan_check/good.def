VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 5 ;
    - u_bank fakeram7_256x32 + FIXED ( 0 6000 ) N ;
    - u_flop\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 10000 1080 ) N ;
    - u_flop\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 12000 1080 ) N ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 15000 540 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 8000 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 18000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 16000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 17000 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 0 5000 ) ( 20000 5000 ) ;
END SPECIALNETS
NETS 4 ;
    - clk ( PIN clk ) ( u_flop\[0\] CLK ) ( u_flop\[1\] CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop\[0\] SI ) + USE SIGNAL ;
    - chain_1 ( u_flop\[0\] QN ) ( u_flop\[1\] SI ) + USE SIGNAL ;
    - chain_2 ( u_flop\[1\] QN ) ( u_buffer A ) + USE SIGNAL ;
    - scan_out[0] ( u_buffer Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
