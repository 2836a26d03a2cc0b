# deliberate test bug: QMIN is read at CTRL
s/({16{access_qmin}} \& {12'd0, qmin})/({16{access_ctrl}} \& {12'd0, qmin})/
