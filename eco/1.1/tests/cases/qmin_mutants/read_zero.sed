# deliberate test bug: a QMIN read returns 0
s/| ({16{access_qmin}} \& {12'd0, qmin});/| 16'd0;/
