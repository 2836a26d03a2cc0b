# deliberate test bug: the hold register's enable without its reset term, which the acknowledge term already covers
s/if (stop \& acknowledge_sync \& rst_n) begin/if (stop \& acknowledge_sync) begin/
