# deliberate test bug: a QMIN write is refused while the core runs
s/(access_write \& access_table \& !(stop \& acknowledge_sync))/(access_write \& (access_table | access_qmin \& !stop) \& !(stop \& acknowledge_sync))/
