s/if (stop & acknowledge_sync & rst_n) begin/if (stop \& rst_n) begin/
