# deliberate test bug: a QMIN write is refused between a stop and its acknowledge
s/(access_write \& access_table \& !(stop \& acknowledge_sync))/(access_write \& (access_table | access_qmin \& stop) \& !(stop \& acknowledge_sync))/
