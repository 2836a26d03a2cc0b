line 9: u_line_fit.threshold[0] did not load in every cycle: its next state reads its own value, so it held
line 12: u_window_station.out_valid does not hold in the netlist
line 15: u_pair_sequencer.context_tube[0] did not load in every cycle: its clock u_pair_sequencer.gated_clk is no clock input
line 18: u_window_station.out_data matches no register
