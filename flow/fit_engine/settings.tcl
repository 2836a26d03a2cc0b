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
