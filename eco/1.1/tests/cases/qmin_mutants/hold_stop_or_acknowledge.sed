# deliberate test bug: the hold register follows QMIN with the stop bit or the acknowledge
s/if (stop \& acknowledge_sync \& rst_n) begin/if ((stop | acknowledge_sync) \& rst_n) begin/
