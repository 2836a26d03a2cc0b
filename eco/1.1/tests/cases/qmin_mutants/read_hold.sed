# deliberate test bug: a QMIN read returns the hold register
s/({16{access_qmin}} \& {12'd0, qmin})/({16{access_qmin}} \& {12'd0, qmin_hold})/
