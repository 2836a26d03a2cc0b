VERSION 5.8 ;
DESIGN segment_finder ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 100000 ) ;
COMPONENTS 10 ;
    - u_engine0 fit_engine + FIXED ( 10000 5000 ) N ;
    - u_engine1 fit_engine + FIXED ( 100000 5000 ) N ;
    - u_engine2 fit_engine + FIXED ( 190000 5000 ) N ;
    - u_engine3 fit_engine + FIXED ( 280000 5000 ) N ;
    - u_vote0.u_bank.u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 10000 60000 ) FS ;
    - u_vote1.u_bank.u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 100000 60000 ) FS ;
    - u_vote2.u_bank.u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 190000 60000 ) FS ;
    - u_vote3.u_bank.u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 280000 60000 ) FS ;
    - u_table_a.u_sram sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 1000 40000 ) FS ;
    - u_table_b.u_sram sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 1000 70000 ) S ;
END COMPONENTS
END DESIGN
