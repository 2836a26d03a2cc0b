# deliberate test bug: the hold register follows QMIN whenever the acknowledge is 1, without the stop bit
s/if (stop \& acknowledge_sync \& rst_n) begin/if (acknowledge_sync \& rst_n) begin/
