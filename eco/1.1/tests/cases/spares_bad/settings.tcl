# SPARE CELLS
set spare_reach 200
set spare_mix {sky130_fd_sc_hd__dfrtp_1 1 sky130_fd_sc_hd__nand2_1 1 sky130_fd_sc_hd__nor2_1 1 sky130_fd_sc_hd__inv_2 1 sky130_fd_sc_hd__mux2_1 1 sky130_fd_sc_hd__buf_4 1}
