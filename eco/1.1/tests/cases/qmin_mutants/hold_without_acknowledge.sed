# deliberate test bug: the hold register follows QMIN before the stop is acknowledged
s/if (stop \& acknowledge_sync \& rst_n) begin/if (stop \& rst_n) begin/
