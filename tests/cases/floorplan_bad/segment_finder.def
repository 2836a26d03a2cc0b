VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN segment_finder ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4884740 984640 ) ;
ROW ROW_0_1 unithd 5520 5440 N DO 2262 BY 1 STEP 460 0 ;
ROW ROW_1_1 unithd 5520 8160 FS DO 2262 BY 1 STEP 460 0 ;
ROW ROW_2_1 unithd 5520 10880 N DO 2262 BY 1 STEP 460 0 ;
ROW ROW_170_3 unithd 471040 470560 N DO 20 BY 1 STEP 460 0 ;
ROW ROW_357_1 unithd 5520 976480 FS DO 10595 BY 1 STEP 460 0 ;
COMPONENTS 17 ;
    - u_engine0 fit_engine + FIXED ( 1056160 5440 ) N + HALO 10000 10000 10000 10000 ;
    - u_engine1 fit_engine + FIXED ( 1994560 5440 ) N + HALO 10000 10000 10000 10000 ;
    - u_engine2 fit_engine + FIXED ( 2932960 5440 ) N + HALO 10000 10000 10000 10000 ;
    - u_engine3 fit_engine + FIXED ( 3871360 5440 ) N + HALO 10000 10000 10000 10000 ;
    - u_table_a.u_sram sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 5520 480940 ) FS + HALO 10000 10000 10000 10000 ;
    - u_table_b.u_sram sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 501400 478940 ) FS + HALO 10000 10000 10000 10000 ;
    - u_vote0.u_bank.u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1275120 548600 ) FS + HALO 10000 10000 10000 10000 ;
    - u_vote1.u_bank.u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 2213520 548600 ) N + HALO 10000 10000 10000 10000 ;
    - u_vote2.u_bank.u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 3151920 548600 ) FS + HALO 10000 10000 10000 10000 ;
    - u_vote3.u_bank.u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 4090320 548600 ) FS ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 19320 5440 ) N ;
    - TAP_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 19320 10880 ) N ;
    - flop_0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 30360 8160 ) FS ;
    - flop_1 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1980760 100640 ) N ;
    - flop_2 sky130_fd_sc_hd__dfrtp_1 + PLACED ( 40480 8160 ) FS ;
    - gate_0 sky130_fd_sc_hd__dlclkp_1 + PLACED ( 1270000 540000 ) N ;
    - scan_out_buffer_0 sky130_fd_sc_hd__buf_2 + PLACED ( 20240 8160 ) FS ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1038910 984397 ) N ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1500030 984397 ) N ;
    - hit_data[0] + NET hit_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 300150 984397 ) N ;
    - seg_valid + NET seg_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met5 ( -800 -800 ) ( 800 800 )
        + PLACED ( 4883940 198900 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 13570 984397 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 13110 984397 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 14030 984397 ) N ;
    - debug_out + NET debug_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 14490 984397 ) N ;
END PINS
BLOCKAGES 2 ;
    - PLACEMENT RECT ( 1973860 5440 ) ( 1994560 470560 ) ;
    - PLACEMENT RECT ( 2912260 5440 ) ( 2932960 470560 ) ;
END BLOCKAGES
NETS 7 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_0 SCD ) + USE SIGNAL ;
    - flop_0.Q ( flop_0 Q ) ( u_engine0 scan_in[0] ) + USE SIGNAL ;
    - engine_0.scan ( u_engine0 scan_out[0] ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - scan_out[0] ( scan_out_buffer_0 X ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop_0 SCE ) ( gate_0 GATE ) + USE SIGNAL ;
    - seg_valid ( PIN seg_valid ) ( flop_1 Q ) + USE SIGNAL
      + ROUTED met5 ( 1980760 198900 ) ( 4883940 * ) ;
    - hit_data[0] ( PIN hit_data[0] ) ( flop_2 D ) + USE SIGNAL
      + ROUTED met2 ( 300150 984397 ) ( * 8160 ) ;
END NETS
END DESIGN
