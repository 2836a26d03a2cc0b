# deliberate test bug: a refused QMIN write still changes QMIN
s/end else if (first_data_cycle \& access_write \& access_qmin \& !refused) begin/end else if (first_data_cycle \& access_write \& access_qmin) begin/
