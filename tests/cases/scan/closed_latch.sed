/ scan_lockup_latch (/,/;/s/\.GATE_N([^)]*)/.GATE_N(1'b1)/
