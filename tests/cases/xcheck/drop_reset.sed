/u_pair_sequencer\.active\$/,/;/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
