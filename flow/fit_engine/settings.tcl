# OUTLINE
# Frozen at the RTL freeze, when the placed cells and taps took 50% of the core.
set die_width 945.30
set die_height 478.72
set core_margin_x 4.60
set core_margin_y 5.44

# PLACEMENT
set utilization_min 47
set utilization_max 56

# TAPS
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# PINS
set pin_layer_feedthrough met3
set pin_layer_north met2

# ROUTING
set top_routing_layer met4

# SCAN
set scan_chains 2

# SPARE CELLS
# Four by two clusters of 46 gates, about 2% of the engine's logic cells. A cluster of this size
# spreads over some 30 um once legalized.
set spare_pitch_x 240
set spare_pitch_y 240
set spare_reach 200
set spare_spread 30
set spare_mix {sky130_fd_sc_hd__dfrtp_1 6 sky130_fd_sc_hd__nand2_1 10 sky130_fd_sc_hd__nor2_1 10 sky130_fd_sc_hd__inv_2 10 sky130_fd_sc_hd__mux2_1 4 sky130_fd_sc_hd__buf_4 6}
set spare_tie_loads 12
set spare_clock clk
