VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fit_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 900000 478720 ) ;
ROW ROW_0 unithd 4600 5440 N DO 2000 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 4600 8160 FS DO 2000 BY 1 STEP 460 0 ;
COMPONENTS 5 ;
    - tap_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 10120 5440 ) N ;
    - tap_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 30360 5440 ) N ;
    - flop_a sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 12420 5440 ) N ;
    - flop_b sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 22080 5440 ) N ;
    - flop_c sky130_fd_sc_hd__dfxtp_1 + PLACED ( 32200 5440 ) N ;
END COMPONENTS
PINS 10 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -140 -140 ) ( 140 140 )
      + PLACED ( 300000 478580 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -140 -140 ) ( 140 140 )
      + PLACED ( 310000 478580 ) N ;
    - scan_in[0] + NET scan_in0 + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -140 -140 ) ( 140 140 )
      + PLACED ( 320000 478580 ) N ;
    - scan_in[1] + NET scan_in1 + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -140 -140 ) ( 140 140 )
      + PLACED ( 330000 478580 ) N ;
    - scan_out[0] + NET chain_b + DIRECTION OUTPUT + USE SIGNAL
      + LAYER met2 ( -140 -140 ) ( 140 140 )
      + PLACED ( 340000 478580 ) N ;
    - scan_out[1] + NET scan_in1 + DIRECTION OUTPUT + USE SIGNAL
      + LAYER met2 ( -140 -140 ) ( 140 140 )
      + PLACED ( 350000 478580 ) N ;
    - win_in_valid + NET wide + DIRECTION INPUT + USE SIGNAL
      + LAYER met3 ( -140 -140 ) ( 140 140 )
      + PLACED ( 400000 478580 ) N ;
    - win_out_valid + NET win_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER met3 ( -140 -140 ) ( 140 140 )
      + PLACED ( 899860 200000 ) N ;
    - res_in_flag + NET res_in_flag + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -140 -140 ) ( 140 140 )
      + PLACED ( 140 100000 ) N ;
END PINS
NETS 6 ;
    - scan_en ( PIN scan_en ) ( flop_a SCE ) ( flop_b SCE ) ;
    - scan_in0 ( PIN scan_in[0] ) ( flop_a SCD ) ;
    - chain_a ( flop_a Q ) ( flop_b SCD ) ;
    - chain_b ( flop_b Q ) ( PIN scan_out[0] ) ;
    - scan_in1 ( PIN scan_in[1] ) ( PIN scan_out[1] ) ;
    - wide ( PIN win_in_valid ) ( flop_c D )
      + ROUTED met5 ( 400000 470000 ) ( 400000 10000 ) ;
END NETS
END DESIGN
