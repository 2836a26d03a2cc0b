VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 700000 120000 ) ;
ROW ROW_0 unithd 5520 5440 N DO 1500 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 5520 8160 FS DO 1500 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 5520 10880 N DO 1500 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 5520 13600 FS DO 1500 BY 1 STEP 460 0 ;
ROW ROW_4 unithd 5520 16320 N DO 1500 BY 1 STEP 460 0 ;
ROW ROW_5 unithd 5520 19040 FS DO 1500 BY 1 STEP 460 0 ;
ROW ROW_6 unithd 5520 21760 N DO 1500 BY 1 STEP 460 0 ;
ROW ROW_7 unithd 5520 24480 FS DO 1500 BY 1 STEP 460 0 ;
ROW ROW_8 unithd 5520 27200 N DO 1500 BY 1 STEP 460 0 ;
ROW ROW_9 unithd 5520 29920 FS DO 1500 BY 1 STEP 460 0 ;
ROW ROW_10 unithd 5520 32640 N DO 1500 BY 1 STEP 460 0 ;
ROW ROW_11 unithd 5520 35360 FS DO 1500 BY 1 STEP 460 0 ;
ROW ROW_12 unithd 5520 38080 N DO 1500 BY 1 STEP 460 0 ;
ROW ROW_13 unithd 5520 40800 FS DO 1500 BY 1 STEP 460 0 ;
ROW ROW_14 unithd 5520 43520 N DO 1500 BY 1 STEP 460 0 ;
ROW ROW_15 unithd 5520 46240 FS DO 1500 BY 1 STEP 460 0 ;
ROW ROW_16 unithd 5520 48960 N DO 1500 BY 1 STEP 460 0 ;
ROW ROW_17 unithd 5520 51680 FS DO 1500 BY 1 STEP 460 0 ;
ROW ROW_18 unithd 5520 54400 N DO 1500 BY 1 STEP 460 0 ;
ROW ROW_19 unithd 5520 57120 FS DO 1500 BY 1 STEP 460 0 ;
ROW ROW_20 unithd 5520 59840 N DO 1500 BY 1 STEP 460 0 ;
ROW ROW_21 unithd 5520 62560 FS DO 1500 BY 1 STEP 460 0 ;
ROW ROW_22 unithd 5520 65280 N DO 1500 BY 1 STEP 460 0 ;
ROW ROW_23 unithd 5520 68000 FS DO 1500 BY 1 STEP 460 0 ;
ROW ROW_24 unithd 5520 70720 N DO 1500 BY 1 STEP 460 0 ;
ROW ROW_25 unithd 5520 73440 FS DO 1500 BY 1 STEP 460 0 ;
ROW ROW_26 unithd 5520 76160 N DO 1500 BY 1 STEP 460 0 ;
ROW ROW_27 unithd 5520 78880 FS DO 1500 BY 1 STEP 460 0 ;
ROW ROW_28 unithd 5520 81600 N DO 1500 BY 1 STEP 460 0 ;
ROW ROW_29 unithd 5520 84320 FS DO 1500 BY 1 STEP 460 0 ;
ROW ROW_30 unithd 5520 87040 N DO 1500 BY 1 STEP 460 0 ;
ROW ROW_31 unithd 5520 89760 FS DO 1500 BY 1 STEP 460 0 ;
ROW ROW_32 unithd 5520 92480 N DO 1500 BY 1 STEP 460 0 ;
ROW ROW_33 unithd 5520 95200 FS DO 1500 BY 1 STEP 460 0 ;
ROW ROW_34 unithd 5520 97920 N DO 1500 BY 1 STEP 460 0 ;
ROW ROW_35 unithd 5520 100640 FS DO 1500 BY 1 STEP 460 0 ;
ROW ROW_36 unithd 5520 103360 N DO 1500 BY 1 STEP 460 0 ;
ROW ROW_37 unithd 5520 106080 FS DO 1500 BY 1 STEP 460 0 ;
ROW ROW_38 unithd 5520 108800 N DO 1500 BY 1 STEP 460 0 ;
ROW ROW_39 unithd 5520 111520 FS DO 1500 BY 1 STEP 460 0 ;
COMPONENTS 70 ;
    - u_logic_0 sky130_fd_sc_hd__inv_1 + PLACED ( 14720 5440 ) N ;
    - u_logic_1 sky130_fd_sc_hd__inv_1 + PLACED ( 28520 24480 ) FS ;
    - u_logic_2 sky130_fd_sc_hd__inv_1 + PLACED ( 42320 43520 ) N ;
    - u_logic_3 sky130_fd_sc_hd__inv_1 + PLACED ( 56120 62560 ) FS ;
    - u_logic_4 sky130_fd_sc_hd__inv_1 + PLACED ( 69920 81600 ) N ;
    - u_logic_5 sky130_fd_sc_hd__inv_1 + PLACED ( 83720 100640 ) FS ;
    - u_logic_6 sky130_fd_sc_hd__inv_1 + PLACED ( 97520 10880 ) N ;
    - u_logic_7 sky130_fd_sc_hd__inv_1 + PLACED ( 111320 29920 ) FS ;
    - u_logic_8 sky130_fd_sc_hd__inv_1 + PLACED ( 125120 48960 ) N ;
    - u_logic_9 sky130_fd_sc_hd__inv_1 + PLACED ( 138920 68000 ) FS ;
    - u_logic_10 sky130_fd_sc_hd__inv_1 + PLACED ( 152720 87040 ) N ;
    - u_logic_11 sky130_fd_sc_hd__inv_1 + PLACED ( 166520 106080 ) FS ;
    - u_logic_12 sky130_fd_sc_hd__inv_1 + PLACED ( 180320 16320 ) N ;
    - u_logic_13 sky130_fd_sc_hd__inv_1 + PLACED ( 194120 35360 ) FS ;
    - u_logic_14 sky130_fd_sc_hd__inv_1 + PLACED ( 207920 54400 ) N ;
    - u_logic_15 sky130_fd_sc_hd__inv_1 + PLACED ( 221720 73440 ) FS ;
    - u_logic_16 sky130_fd_sc_hd__inv_1 + PLACED ( 235520 92480 ) N ;
    - u_logic_17 sky130_fd_sc_hd__inv_1 + PLACED ( 249320 111520 ) FS ;
    - u_logic_18 sky130_fd_sc_hd__inv_1 + PLACED ( 263120 21760 ) N ;
    - u_logic_19 sky130_fd_sc_hd__inv_1 + PLACED ( 276920 40800 ) FS ;
    - u_logic_20 sky130_fd_sc_hd__inv_1 + PLACED ( 290720 59840 ) N ;
    - u_logic_21 sky130_fd_sc_hd__inv_1 + PLACED ( 304520 78880 ) FS ;
    - u_logic_22 sky130_fd_sc_hd__inv_1 + PLACED ( 318320 97920 ) N ;
    - u_logic_23 sky130_fd_sc_hd__inv_1 + PLACED ( 332120 8160 ) FS ;
    - u_logic_24 sky130_fd_sc_hd__inv_1 + PLACED ( 345920 27200 ) N ;
    - u_logic_25 sky130_fd_sc_hd__inv_1 + PLACED ( 359720 46240 ) FS ;
    - u_logic_26 sky130_fd_sc_hd__inv_1 + PLACED ( 373520 65280 ) N ;
    - u_logic_27 sky130_fd_sc_hd__inv_1 + PLACED ( 387320 84320 ) FS ;
    - u_logic_28 sky130_fd_sc_hd__inv_1 + PLACED ( 401120 103360 ) N ;
    - u_logic_29 sky130_fd_sc_hd__inv_1 + PLACED ( 414920 13600 ) FS ;
    - u_logic_30 sky130_fd_sc_hd__inv_1 + PLACED ( 428720 32640 ) N ;
    - u_logic_31 sky130_fd_sc_hd__inv_1 + PLACED ( 442520 51680 ) FS ;
    - u_logic_32 sky130_fd_sc_hd__inv_1 + PLACED ( 456320 70720 ) N ;
    - u_logic_33 sky130_fd_sc_hd__inv_1 + PLACED ( 470120 89760 ) FS ;
    - u_logic_34 sky130_fd_sc_hd__inv_1 + PLACED ( 483920 108800 ) N ;
    - u_logic_35 sky130_fd_sc_hd__inv_1 + PLACED ( 497720 19040 ) FS ;
    - u_logic_36 sky130_fd_sc_hd__inv_1 + PLACED ( 511520 38080 ) N ;
    - u_logic_37 sky130_fd_sc_hd__inv_1 + PLACED ( 525320 57120 ) FS ;
    - u_logic_38 sky130_fd_sc_hd__inv_1 + PLACED ( 539120 76160 ) N ;
    - u_logic_39 sky130_fd_sc_hd__inv_1 + PLACED ( 552920 95200 ) FS ;
    - u_flop_0 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 281520 32640 ) N ;
    - u_flop_1 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 309120 35360 ) FS ;
    - u_flop_2 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 336720 38080 ) N ;
    - u_flop_3 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 364320 40800 ) FS ;
    - u_clkbuf sky130_fd_sc_hd__clkbuf_4 + PLACED ( 327520 38080 ) N ;
    - u_tap_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 5520 5440 ) N ;
    - u_tap_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 69920 10880 ) N ;
    - u_tap_2 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 134320 16320 ) N ;
    - u_tap_3 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 198720 21760 ) N ;
    - u_tap_4 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 263120 27200 ) N ;
    - u_tap_5 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 327520 32640 ) N ;
    - u_tap_6 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 391920 38080 ) N ;
    - u_tap_7 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 456320 43520 ) N ;
    - u_tap_8 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 520720 48960 ) N ;
    - u_tap_9 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 585120 54400 ) N ;
    - spare_0_conb_0 sky130_fd_sc_hd__conb_1 + PLACED ( 97520 59840 ) N ;
    - spare_0_dfrtp_0 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 125120 59840 ) N ;
    - spare_0_nand2_0 sky130_fd_sc_hd__nand2_1 + PLACED ( 152720 59840 ) N ;
    - spare_0_nor2_0 sky130_fd_sc_hd__nor2_1 + PLACED ( 180320 59840 ) N ;
    - spare_0_inv_0 sky130_fd_sc_hd__inv_2 + PLACED ( 207920 59840 ) N ;
    - spare_0_mux2_0 sky130_fd_sc_hd__mux2_1 + PLACED ( 235520 59840 ) N ;
    - spare_0_buf_0 sky130_fd_sc_hd__buf_4 + PLACED ( 263120 59840 ) N ;
    - spare_1_conb_0 sky130_fd_sc_hd__conb_1 + PLACED ( 299920 70720 ) N ;
    - spare_1_dfrtp_0 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 309120 70720 ) N ;
    - spare_1_nand2_0 sky130_fd_sc_hd__nor2_1 + PLACED ( 318320 70720 ) N ;
    - spare_1_nor2_0 sky130_fd_sc_hd__nor2_1 + PLACED ( 327520 70720 ) N ;
    - spare_1_inv_0 sky130_fd_sc_hd__inv_2 + PLACED ( 336720 70720 ) N ;
    - spare_1_buf_0 sky130_fd_sc_hd__buf_4 + PLACED ( 345920 70720 ) N ;
    - extra_inv_0 sky130_fd_sc_hd__inv_2 + PLACED ( 309120 76160 ) N ;
    - spare_x sky130_fd_sc_hd__inv_2 + PLACED ( 327520 76160 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + PLACED ( 350000 119860 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + PLACED ( 360000 119860 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -140 ) ( 140 140 )
        + PLACED ( 370000 119860 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 600000 5440 ) ( 694480 114240 ) ;
END BLOCKAGES
NETS 10 ;
    - clk ( PIN clk ) ( u_clkbuf A ) ;
    - clk_leaf ( u_clkbuf X ) ( u_flop_0 CLK ) ( u_flop_1 CLK ) ( u_flop_2 CLK ) ( u_flop_3 CLK ) ( spare_0_dfrtp_0 CLK ) ;
    - scan_in ( PIN scan_in ) ( u_flop_0 SCD ) ;
    - chain_1 ( u_flop_0 Q ) ( u_flop_1 SCD ) ( u_logic_0 A ) ( spare_0_dfrtp_0 D ) ;
    - chain_2 ( u_flop_1 Q ) ( u_flop_2 SCD ) ( u_logic_1 A ) ;
    - chain_3 ( u_flop_2 Q ) ( u_flop_3 SCD ) ( u_logic_2 A ) ;
    - scan_out ( u_flop_3 Q ) ( PIN scan_out ) ;
    - n_logic_3 ( u_logic_2 Y ) ( u_logic_3 A ) ( spare_0_buf_0 X ) ;
    - spare_0_tie_0 ( spare_0_conb_0 LO ) ( spare_0_dfrtp_0 RESET_B ) ( spare_0_nand2_0 A ) ( spare_0_nor2_0 A ) ( spare_0_nor2_0 B ) ( spare_0_inv_0 A ) ( spare_0_mux2_0 A0 ) ( spare_0_mux2_0 A1 ) ( spare_0_mux2_0 S ) ( spare_0_buf_0 A ) ;
    - spare_1_tie_0 ( spare_1_conb_0 LO ) ( spare_1_dfrtp_0 D ) ( spare_1_dfrtp_0 RESET_B ) ( spare_1_nand2_0 A ) ( spare_1_nand2_0 B ) ( spare_1_nor2_0 A ) ( spare_1_nor2_0 B ) ( spare_1_inv_0 A ) ( spare_1_buf_0 A ) ( extra_inv_0 A ) ( spare_x A ) ;
END NETS
END DESIGN
