/u_line_fit\.u_threshold_gate\.u_cell /,/);/ s/\.GATE([^)]*)/.GATE(1'b1)/
