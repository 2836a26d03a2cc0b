s/if (stop \& acknowledge_sync \& rst_n) begin/if (1'b0) begin/
