VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN are_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 50000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 703 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_index_ring.u_ram fakeram7_256x32 + FIXED ( 2160 2160 ) S ;
    - stray_cell INVx1_ASAP7_75t_R + PLACED ( 12000 10000 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 30000 20000 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 30000 30000 ) N ;
END COMPONENTS
PINS 9 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M4 ( -500 -48 ) ( 500 48 )
        + FIXED ( 39500 45000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -108 -12 ) ( 108 12 )
        + PLACED ( 40000 25000 ) W ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -108 -12 ) ( 108 12 )
        + PLACED ( 40000 2000 ) W ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -108 -12 ) ( 108 12 )
        + PLACED ( 40000 2100 ) W ;
    - scan_out[0] + NET flop_0_q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -108 -12 ) ( 108 12 )
        + PLACED ( 40000 2200 ) W ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -108 -12 ) ( 108 12 )
        + PLACED ( 40000 2300 ) W ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -108 -12 ) ( 108 12 )
        + PLACED ( 40000 10000 ) W ;
    - fill_valid + NET fill_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -108 -12 ) ( 108 12 )
        + PLACED ( 40000 20000 ) W ;
    - rx_valid + NET rx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -108 -12 ) ( 108 12 )
        + PLACED ( 0 30000 ) E ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED M5 120 + SHAPE STRIPE ( 5000 1080 ) ( 5000 48900 ) ;
END SPECIALNETS
NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_0 SI ) ;
    - flop_0_q ( flop_0 QN ) ( PIN scan_out[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop_1 SI ) ;
    - scan_out[1] ( PIN scan_out[1] ) ;
    - clk ( PIN clk ) ( flop_0 CLK ) ( flop_1 CLK ) ;
END NETS
END DESIGN
