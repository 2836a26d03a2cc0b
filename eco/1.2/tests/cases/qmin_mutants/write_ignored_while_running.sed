# deliberate test bug: a QMIN write while the core runs gets OKAY but leaves QMIN unchanged
s/end else if (first_data_cycle \& access_write \& access_qmin \& !refused) begin/end else if (first_data_cycle \& access_write \& access_qmin \& stop \& !refused) begin/
