# deliberate test bug: a QMIN write is accepted while the core runs
s/(access_write \& (access_table | access_qmin) \& /(access_write \& access_table \& /
