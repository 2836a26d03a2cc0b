differs: u_line_fit.threshold[
suspect: u_line_fit.u_threshold_gate.u_cell
