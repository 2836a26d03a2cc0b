# deliberate test bug: a QMIN read writes the junk on the write data into QMIN
s/end else if (first_data_cycle \& access_write \& access_qmin \& !refused) begin/end else if (first_data_cycle \& access_qmin \& !refused) begin/
