# deliberate test bug: a QMIN write is refused unless stopped and acknowledged, as in release 1.1
s/(access_write \& access_table \& !(stop \& acknowledge_sync))/(access_write \& (access_table | access_qmin) \& !(stop \& acknowledge_sync))/
