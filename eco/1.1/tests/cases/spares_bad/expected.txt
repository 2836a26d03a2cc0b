names: spare_1_nand2_0 is a sky130_fd_sc_hd__nor2_1, its name says nand2
names: spare_x does not follow spare_CLUSTER_KIND_INDEX
mix: spare_1 has 0 mux2, 1 expected
inputs: spare_0_nand2_0/B is not tied by a spare tie cell
inputs: the spare tie net spare_1_tie_0 reaches extra_inv_0/A, which is no spare
outputs: spare_0_buf_0/X is connected to n_logic_3
clocks: spare_1_dfrtp_0/CLK is on no net of the clock tree
scan: spare_0_dfrtp_0/D is on a scan chain
coverage: free area at (590.5, 6.8) um lies 274.0 um from the nearest cluster, over 200 um
count: 12 spare gates are 26.09% of 46 logic cells, 1.5 to 2.5% expected
