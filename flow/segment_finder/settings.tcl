# FLOORPLAN
set core_margin 5
set west_section_width 1050
set east_section_width 90
set engine_channel 20
set engine_channel_max 25
set vote_band 80
set north_channel 30
set table_gap 40
set table_bottom 470
set macro_halo 10

# SRAM GRID
# An SRAM routed cleanly with its top edge 0.8 um above a multiple of 6.9 um,
# and overflowed global routing at 2.5 and 3.6 um.
set sram_grid 6.9
set sram_offset 0.8
set sram_offset_max 1.5

# TAPS
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# PINS
set pin_layer_horizontal met3
set pin_layer_vertical met2
set clock_pin_window 10

# ROUTING
set top_routing_layer met4

# PLACEMENT
set utilization_min 50
set utilization_max 75

# SCAN
# The engine's own stitch gives its chains these lengths (run R09), and the
# top balances its chains with them. The flops of the lockup clock lead one
# chain, behind a lockup latch.
set top_scan_chains 8
set engine_scan_chains 2
set engine_clock clk
set engine_chain_lengths {2152 2151}
set lockup_clock fabric_clk
set lockup_latch sky130_fd_sc_hd__dlxtn_1
