# deliberate test bug: the copy follows the hold register in every cycle
s/end else if (qmin_load) begin/end else begin/
