VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN segment_finder ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 20000 ) ;
PINS 6 ;
    - VGND + NET VGND + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER met5 ( -47000 -1600 ) ( 47000 1600 )
        + FIXED ( 50000 6000 ) N ;
    - VPWR + NET VPWR + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met5 ( -47000 -1600 ) ( 47000 1600 )
        + FIXED ( 50000 14000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -485 ) ( 70 0 )
        + PLACED ( 10230 20000 ) N ;
    - hit_valid[0] + NET hit_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( 0 -150 ) ( 485 150 )
        + PLACED ( 0 10540 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -485 ) ( 70 0 )
        + PLACED ( 12070 20000 ) N ;
    - seg_valid + NET seg_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -485 -150 ) ( 0 150 )
        + PLACED ( 100000 10540 ) N ;
END PINS
SPECIALNETS 2 ;
    - VGND ( * VGND )
      + ROUTED met5 3200 + SHAPE STRIPE ( 3000 6000 ) ( 97000 6000 ) ;
    - VPWR ( * VPWR )
      + ROUTED met5 3200 + SHAPE STRIPE ( 3000 14000 ) ( 97000 14000 ) ;
END SPECIALNETS
END DESIGN
