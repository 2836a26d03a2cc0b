# The engine's list with four lines that must be refused

u_window_station.out_bunch_crossing
u_window_station.out_hit_valid
u_window_station.out_tube
u_window_station.out_radius

# Held through a multiplexer in the previous release
u_line_fit.threshold[*]

# Not gated in this release
u_window_station.out_valid

# Gated in the previous release already
u_pair_sequencer.context_tube[*]

# No such register
u_window_station.out_data
