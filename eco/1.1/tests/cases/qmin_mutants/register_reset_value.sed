# deliberate test bug: QMIN resets to 4
s/qmin <= 4'd0;/qmin <= 4'd4;/
